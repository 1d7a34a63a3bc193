#!/bin/bash
# Runs both clock checks on the small gcd design, once where each must pass and once per damage where it must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CLOCK_TEST_WORK:-$root/build/clock_gcd}
results=$work/results/ihp-sg13g2/gcd/base
broken=$work/broken
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/scripts/clock/gcd/config.mk" WORK_HOME="$work" NUM_CORES=4)

# BUILD
if [ ! -f "$results/5_route.odb" ]; then
    "${orfs[@]}" route > "$work.build.log" 2>&1 || { echo "FAIL: gcd build, see $work.build.log"; exit 2; }
fi
mkdir -p "$broken"
for damage in sink:4_cts rule:5_route narrow:5_route wires:5_route; do
    kind=${damage%%:*}
    stage=${damage##*:}
    BREAK=$kind BREAK_DB=$results/$stage.odb BREAK_OUT=$broken/${kind}_$stage.odb \
        openroad -no_init -no_splash -exit "$root/scripts/clock/break_db.tcl" > "$broken/$kind.log" 2>&1 \
        || { echo "FAIL: cannot write the $kind damage"; exit 2; }
done

# CASES
passed=0
failed=0
expect() {
    local label=$1 outcome=$2 pattern=$3 check=$4
    shift 4
    local log=$broken/$label.log
    if [ "$check" = clock ]; then
        "${orfs[@]}" run RUN_SCRIPT="$root/scripts/clock/clock_check.tcl" RUN_LOG_NAME_STEM="clock_$label" \
            CLOCK_SDC="$root/scripts/clock/gcd/gcd.sdc" CLOCK_NAMES=clk CLOCK_MACROS=0 "$@" > "$log" 2>&1
    else
        "${orfs[@]}" run RUN_SCRIPT="$root/scripts/clock/trunk_check.tcl" RUN_LOG_NAME_STEM="trunk_$label" \
            TRUNK_PORTS=clk "$@" > "$log" 2>&1
    fi
    local status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q "_check: passed" "$log"; } ||
       { [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL: .*$pattern" "$log"; }; then
        passed=$((passed + 1))
        echo "ok   $label: $(grep -m1 "^FAIL\|_check: passed" "$log")"
    else
        failed=$((failed + 1))
        echo "MISS $label (exit $status), see $log"
    fi
}

expect clock_built pass "" clock CLOCK_DB="$results/4_cts.odb"
expect clock_insertion fail "insertion" clock CLOCK_DB="$results/4_cts.odb" CLOCK_MAX_INSERTION=0.1
expect clock_skew fail "register skew" clock CLOCK_DB="$results/4_cts.odb" CLOCK_MAX_SKEW=0.001
expect clock_sink fail "reached by none" clock CLOCK_DB="$broken/sink_4_cts.odb"
expect clock_macros fail "macros, expected" clock CLOCK_DB="$results/4_cts.odb" CLOCK_MACROS=8
expect clock_port fail "reg_clk is not defined" clock CLOCK_DB="$results/4_cts.odb" CLOCK_NAMES="clk reg_clk"
expect trunk_routed pass "" trunk TRUNK_DB="$results/5_route.odb"
expect trunk_rule fail "carries rule default" trunk TRUNK_DB="$broken/rule_5_route.odb"
expect trunk_narrow fail "Metal4 width 0.200 um" trunk TRUNK_DB="$broken/narrow_5_route.odb"
expect trunk_unrouted fail "is not routed" trunk TRUNK_DB="$broken/wires_5_route.odb"
expect trunk_no_wires fail "no routed wires" trunk TRUNK_DB="$results/4_cts.odb"
expect trunk_stub fail "off Metal4/Metal5" trunk TRUNK_DB="$results/5_route.odb" TRUNK_STUB_PER_PIN=1
expect trunk_port fail "reg_clk or its net is missing" trunk TRUNK_DB="$results/5_route.odb" TRUNK_PORTS="clk reg_clk"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
