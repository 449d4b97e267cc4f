#!/usr/bin/env python3
"""Equivalence run summary"""

import json
import sys

RESULTS = {0: "equivalent", 1: "different", 2: "no answer", 3: "refused", 4: "refused"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_report.py STATUS REPORT.json RESULT")
    status, report_path, result_path = int(sys.argv[1]), sys.argv[2], sys.argv[3]

    # Record the outcome in a word that the make targets can test
    result = RESULTS.get(status, "not run")
    open(result_path, "w").write(result + "\n")
    print(f"equivalence: {result} (exit {status})")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"equivalence: no readable report ({error})")
        return

    # Count the compare points of the reference
    # Only a pass proves them; otherwise the counts say how far the search got.
    golden = next(design for design in report["designs"] if design["role"] == "golden")
    points = golden["compare_points"]
    unproven = points["open"] + points["agreed_open"] + points["broken"]
    kinds = f"{points['top_outputs']} outputs, {points['other']} macro pins, {points['sequential_inputs']} sequential inputs"
    if status == 0 and unproven == 0:
        print(f"equivalence: {points['collected']} of {points['collected']} compare points proven ({kinds})")
    else:
        compared = report["comparison"]["compare_points_compared"]
        print(f"equivalence: not proven, {points['collected']} compare points ({kinds}), {compared} compared, "
              f"{points['open']} open, {points['agreed_open']} agreed open, {points['broken']} broken")

    # Registers are matched by the sequential proof, not one by one
    stores = report["counted"]["stores"]
    print(f"equivalence: registers {stores[0]} in the RTL and {stores[1]} in the netlist, "
          f"{report['counted']['instances_dropped'][1]} netlist cells without outputs dropped")
    print(f"equivalence: {report['resources']['wall_s']:.0f} s of {report['budgets']['wall_s']} s, "
          f"peak {report['resources']['peak_rss_mb']} MB")

    # Say why anything is left open
    for reason in report.get("reasons") or []:
        print(f"equivalence: open: {reason}")
    if report.get("why"):
        print(f"equivalence: why: {report['why']}")


if __name__ == "__main__":
    main()
