#!/usr/bin/env bash
# Floorplan trial to global route

set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 2 ] || [ -z "${PNR:-}" ]; then
    echo "usage: make floorplan-trial TRIAL=NAME ARRANGEMENT=rows|corner [TRIAL_SETTINGS=FILE]" >&2
    exit 2
fi
name=$1
arrangement=$2
override=${3:-}
dir=build/trial/$name
netlist=build/gibli_eq/synth/gibli_eq.v
if [ ! -f "$netlist" ]; then
    echo "trial: $netlist is missing, run make synth first" >&2
    exit 1
fi
if [ -n "$override" ]; then
    override=$(realpath "$override")
fi

# Run the stages up to the global route before detailed routing
rm -rf "$dir"
mkdir -p "$dir/logs"
export BUILD_DIR=$dir NETLIST=$netlist MACRO_ARRANGEMENT=$arrangement SETTINGS_OVERRIDE=$override
for stage in floorplan pdn scan_swap global_place scan_stitch place cts route; do
    echo "trial $name: $stage"
    if ! GLOBAL_ROUTE_ONLY=1 $PNR "flow/$stage.tcl" > "$dir/logs/$stage.log" 2>&1; then
        tail -20 "$dir/logs/$stage.log"
        echo "trial $name: $stage failed"
        exit 1
    fi
done
if [ ! -f "$dir/global_route.odb" ]; then
    echo "trial $name: no global route database"
    exit 1
fi

# Check the placement
CHECK_MODE=placed CHECK_DEF=$dir/place.def $PNR scripts/check_floorplan.tcl \
    > "$dir/logs/check_floorplan.log" 2>&1 || true

# Draw the placement with the congestion of the last global route
klayout -zz -rd def_file="$dir/place.def" \
    -rd lef="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef,$dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
    -rd out="$dir/congestion.png" -rd image_width=1200 -rd congestion="$dir/reports/route_congestion.rpt" \
    -r flow/picture.py > "$dir/logs/picture.log" 2>&1 || echo "trial $name: picture failed"

# Sum the overflow of a congestion report
overflow() {
    if [ ! -f "$1" ]; then
        echo missing
        return
    fi
    awk '/congestion:/ {split($0, part, "congestion:"); total += part[2]; edges++}
         END {printf "%d tracks at %d edges\n", total, edges}' "$1"
}

# Report
{
    echo "trial $name ($arrangement${3:+, $3})"
    sed -n 's/^  die at/  die at/p; s/^  channel /  channel /p; s/^  store gaps/  store gaps/p; s/^  column gaps/  column gaps/p; s/^  loop region/  loop region/p' \
        "$dir/logs/floorplan.log"
    echo "  placement overflow: $(overflow "$dir/reports/place_congestion.rpt")"
    echo "  overflow before detailed routing: $(overflow "$dir/reports/route_congestion.rpt")"
    for stage in place cts route; do
        echo "  $stage: $(grep -h '^worst slack max\|^tns max' "$dir/logs/$stage.log" | tr '\n' ' ')"
    done
    grep -h 'datapath region density\|of the datapath' "$dir/logs/check_floorplan.log" | sed 's/^ */  /'
} | tee "$dir/summary.txt"
