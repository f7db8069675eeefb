#!/usr/bin/env bash
# Landing checks: each step runs, its log is kept, and the run ends with a
# count. A step that cannot run counts as failed.
#
# Steps that share nothing run side by side. The function checks (a
# sign-off run that builds nothing) start after the kit; the early sign-off
# starts once the layout has placed the design. After the layout, the own
# checks run in five lanes, each lane's steps one after the other. Makes
# running side by side only read the layout, and their content stamps use
# temporary files of their own.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status
passed=0
failed=0
missed=()
pids=()

# run_step NAME COMMAND...: run, keep the log, write the exit status
run_step() {
    local name=$1
    shift
    echo "== $name"
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    echo "$status" > "$logs/$name.status"
}

# record NAME: count a finished step; a missing status counts as failed
record() {
    local name=$1
    local status
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name (exit $status, log: $logs/$name.log)"
        tail -n 15 "$logs/$name.log" 2>/dev/null
    fi
}

# step NAME COMMAND...: run now, and count
step() {
    run_step "$@"
    record "$1"
}

# beside FUNCTION: start a function of steps beside the others
beside() {
    "$@" &
    pids+=($!)
}

function_checks() {
    run_step function signoff run signoff/mersey_bvg.toml -j 6 \
        --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_function"
}
early_signoff() {
    if [ -s "$build/pnr/2_place.def" ]; then
        run_step early_signoff signoff run signoff/mersey_bvg.toml \
            --early "$build/pnr/2_place.def" --out "$build/signoff/ci_early"
    fi
}
floorplan_lane() {
    run_step floorplan_check make check_floorplan
    run_step floorplan_check_refuses make test_check_floorplan
    run_step bumps_check make check_bumps
    run_step bumps_check_refuses make test_check_bumps
}
clock_lane() {
    run_step clock_check make check_clock
    run_step clock_check_refuses make test_check_clock
}
gate_lane() {
    run_step layout_gate make layout_gate
    run_step layout_gate_refuses make test_layout_gate
    run_step vt_check make check_vt
    run_step vt_check_refuses make test_check_vt
    run_step spares_check make check_spares
    run_step spares_check_refuses make test_check_spares
}
netlist_lane() {
    run_step netlist_checks make checks
    run_step netlist_checks_refuse make test_checks
}
handoff_lane() {
    run_step handoff_views make handoff
    run_step handoff_checks make handoff_checks
    run_step handoff_checks_refuse make test_handoff_checks
}

step kit make kit
beside function_checks
step withdrawn_shape make test-withdrawn
step lane_clock_check make check_lane_clock
step lane_clock_check_refuses make test_check_lane_clock
step synthesis make synth
step layout make final
beside early_signoff
for lane in floorplan_lane clock_lane gate_lane netlist_lane handoff_lane; do
    beside "$lane"
done
wait "${pids[@]}"

for name in floorplan_check floorplan_check_refuses bumps_check bumps_check_refuses clock_check clock_check_refuses \
            layout_gate layout_gate_refuses vt_check vt_check_refuses spares_check spares_check_refuses \
            netlist_checks netlist_checks_refuse \
            handoff_views handoff_checks handoff_checks_refuse function early_signoff; do
    record "$name"
done

echo
echo "missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 25 ]
