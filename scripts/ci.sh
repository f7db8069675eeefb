#!/usr/bin/env bash
# Landing checks: each step runs, its log is kept, and the run ends with a
# count. A step that cannot run counts as failed.
#
# The two sign-off runs build nothing and read no stamp, so they run beside
# the make steps: the function checks from the start, the early sign-off
# once the layout has placed the design. The make steps run one after the
# other, since they share content stamps in the build folder.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status
passed=0
failed=0
missed=()

# step NAME COMMAND...: run now, and count
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

# record NAME STATUS: count a finished step; a missing or unreadable
# status counts as failed
record() {
    local name=$1 status=$2
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 15 "$logs/$name.log" 2>/dev/null
    fi
}

# background NAME COMMAND...: start a step beside the others; its exit
# status goes to NAME.status when it ends
declare -A started
background() {
    local name=$1
    shift
    echo "== $name (started beside the others)"
    ( status=0; "$@" > "$logs/$name.log" 2>&1 || status=$?; echo "$status" > "$logs/$name.status" ) &
    started[$name]=$!
}

# collect NAME: wait for a background step and count it
collect() {
    local name=$1
    wait "${started[$name]}"
    local status
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    echo "== $name (collected)"
    record "$name" "$status"
}

step kit make kit
background function signoff run signoff/mersey_bvg.toml -j 6 --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_function"
step withdrawn_shape make test-withdrawn
step lane_clock_check make check_lane_clock
step lane_clock_check_refuses make test_check_lane_clock
step synthesis make synth
step layout make final
if [ -s "$build/pnr/2_place.def" ]; then
    background early_signoff signoff run signoff/mersey_bvg.toml --early "$build/pnr/2_place.def" --out "$build/signoff/ci_early"
else
    record early_signoff 1
fi
step floorplan_check make check_floorplan
step floorplan_check_refuses make test_check_floorplan
step clock_check make check_clock
step clock_check_refuses make test_check_clock
step layout_gate make layout_gate
step layout_gate_refuses make test_layout_gate
step vt_check make check_vt
step vt_check_refuses make test_check_vt
step netlist_checks make checks
step netlist_checks_refuse make test_checks
step handoff_views make handoff
step handoff_checks make handoff_checks
step handoff_checks_refuse make test_handoff_checks
collect function
[ -n "${started[early_signoff]:-}" ] && collect early_signoff

echo
echo "missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 21 ]
