#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# SYNTHESIS BY UNIT
# The flow's own synthesis script and settings, with each unit kept as a module of its own, once as
# frozen and once with two-entry merge nodes for comparison
work=$PWD/build/size
for variant in units depth2; do
    parameters=""
    if [ "$variant" = depth2 ]; then
        parameters="MERGE_DEPTH 2"
    fi
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
        FLOW_VARIANT=$variant NUM_CORES=4 SYNTH_CANONICALIZE_TCL="$PWD/scripts/size/keep_units.tcl" \
        VERILOG_TOP_PARAMS="$parameters" "$work/results/ihp-sg13g2/aer_top/$variant/1_2_yosys.v"
done

# UNIT TABLE
# Against the flat netlist that the flow builds and sign-off counts
python3 scripts/size/unit_table.py "$work/results/ihp-sg13g2/aer_top/units/1_2_yosys.v" \
    build/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v \
    --two-entry "$work/results/ihp-sg13g2/aer_top/depth2/1_2_yosys.v" "$@"
