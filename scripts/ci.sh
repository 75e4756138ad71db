#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : continuous-integration steps and their tally
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL (last lines of $out/$name.log)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# A step in the background leaves its exit code beside its log, and is
# counted when it is collected.
background() {
    local name=$1
    shift
    rm -f "$out/$name.rc"
    ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
}

collect() {
    local name=$1
    echo "=== $name"
    if [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL (last lines of $out/$name.log)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes here on PARTIAL or OPEN; FAIL and ERROR exit nonzero.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$out/signoff_$name"
}

# The top's mutants take longest, so its function checks run beside the
# rest, which needs none of their output.
background top_function signoff run signoff/mrx_top.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff_top_function"

# The bench with the FIFO read pointer check inside the lanes, which the
# sign-off bench cannot build
background bench make bench

# Model
step model python3 -m pytest model -q

# RTL and bench of the lane
signoff_step lane_function signoff/mrx_lane.toml --only lock,design,bench,coverage -j 4

# Lane through global placement
step lane_flow make ci-flow

# Constraints before routing
signoff_step lane_early signoff/mrx_lane.toml --early build/mrx_lane/3_1_gplace.odb
signoff_step top_early signoff/mrx_top.toml --early build/mrx_top/1_synth.v

# Floorplan and scan targets
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad

# Scan chains of the placed lane, and the own checks on their bad inputs
step scan make check-scan BLOCK=mrx_lane
step scan_bad make check-scan-bad
step final_bad make check-final-bad
step route_markers_bad make check-route-markers-bad
step reset_four_state scripts/reset_four_state.sh --out build/ci/reset_four_state
step reset_four_state_bad scripts/reset_four_state.sh --out build/ci/reset_four_state_bad --self-test
step loop_latency_bad scripts/loop_latency.sh --self-test
step clock_bad make check-clock-bad
step handoff_clock_bad make check-handoff-clock-bad

wait
collect top_function
collect bench

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
