#!/usr/bin/env bash
# Landing checks: each step runs, its log is kept, and the run ends with a
# count. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 15 "$logs/$name.log"
    fi
}

step kit make kit
step function signoff run signoff/mersey_bvg.toml -j 8 --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_function"
step withdrawn_shape make test-withdrawn
step lane_clock_check make check_lane_clock
step lane_clock_check_refuses make test_check_lane_clock
step synthesis make synth
step layout make final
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
step early_signoff signoff run signoff/mersey_bvg.toml --early "$build/pnr/2_place.def" --out "$build/signoff/ci_early"

echo
echo "missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
