#!/usr/bin/env python3
"""Faulty copy equivalence summary"""

import json
import sys

RESULTS = {0: "equivalent", 1: "different", 2: "no answer", 3: "refused", 4: "refused"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fault_equiv_report.py STATUS REPORT.json RESULT")
    status, report_path, result_path = int(sys.argv[1]), sys.argv[2], sys.argv[3]

    # Record the outcome in a word for the proof script
    result = RESULTS.get(status, "not run")
    open(result_path, "w").write(result + "\n")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"{result} (exit {status}), no readable report ({error})")
        return

    # Give the size of the claim and the first difference with its input values
    points = report["designs"][0]["compare_points"]
    stores = report["counted"]["stores"]
    print(f"{result} (exit {status}): {points['collected']} compare points ({points['top_outputs']} outputs, "
          f"{points['sequential_inputs']} register pins, {points['other']} macro pins), "
          f"registers {stores[0]} and {stores[1]}, {report['resources']['wall_s']:.1f} s")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        witness = [f"{name}={value}" for name, value in (difference.get("witness") or {}).items()]
        values = " ".join(witness[:6]) + (f" and {len(witness) - 6} more" if len(witness) > 6 else "")
        print(f"differs at {difference.get('golden')} with {values or 'no input values given'}")
        break
    if report.get("why"):
        print(f"why: {report['why']}")


if __name__ == "__main__":
    main()
