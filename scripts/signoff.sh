#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : every level to GDS, the sign-off runs and the own checks
# ----------------------------------------------------------------------------
# The lane is built first, since the top reads its views. The lane's sign-off
# run and the checks that need no top then run beside the top's flow, and
# the top's sign-off run beside the checks of the top's final database.
# Each step writes its log to build/signoff_checks/NAME.log and a line to
# steps.txt; the run fails if any step failed or could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_checks
mkdir -p "$out"
: >"$out/steps.txt"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name started"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start)) s" | tee -a "$out/steps.txt"
    else
        echo "FAIL $name $((SECONDS - start)) s" | tee -a "$out/steps.txt"
        tail -n 15 "$out/$name.log" | sed "s/^/    $name: /"
    fi
}

# A step whose level did not build is written down as failed, not skipped.
not_run() {
    local name
    for name in "$@"; do
        echo "FAIL $name not run: the top did not build" | tee -a "$out/steps.txt"
    done
}

# ============================================================================
# The lane
# ============================================================================

# Every check below reads the lane's final database or views, so a lane that
# does not build stops the run.
make final BLOCK=mrx_lane THREADS="$threads" || exit 1
make views || exit 1
make handoff-mrx_lane || exit 1

# ============================================================================
# The top's flow, beside the lane's sign-off and the checks without the top
# ============================================================================

# Sign-off runs are release runs: nothing may be open, each level's rebuilt
# check compares its committed hand-off abstracts with those just built, and
# its record check the run's main figures with runs/signoff.csv. The top's
# levels check reads the lane's run, which ends long before the top's flow.
(
    if make final BLOCK=mrx_top THREADS="$threads" >"$out/top_flow.log" 2>&1 &&
       make handoff-mrx_top >>"$out/top_flow.log" 2>&1; then
        echo "pass top_flow" | tee -a "$out/steps.txt"
    else
        echo "FAIL top_flow" | tee -a "$out/steps.txt"
        tail -n 15 "$out/top_flow.log" | sed "s/^/    top_flow: /"
    fi
) &
top_flow=$!
(
    step signoff_lane signoff run signoff/mrx_lane.toml --release -j 4
    step bench make bench
    step loop_latency scripts/loop_latency.sh build/bench/phase_loop.log
    step reset_four_state scripts/reset_four_state.sh --out "$out/reset_rtl"
    step scan_lane make check-scan BLOCK=mrx_lane SCAN_STAGE=6_final
    step final_lane make check-final BLOCK=mrx_lane
) &
lane_checks=$!
wait "$top_flow" "$lane_checks"

# ============================================================================
# The top's sign-off run, beside the checks of its final database
# ============================================================================

top_steps=(signoff_top reset_four_state_netlists scan_top final_top flat_func-ss flat_func-ff
           flat_shift-ss flat_shift-ff clock_report idle_power)
if grep -q "^pass top_flow" "$out/steps.txt"; then
    step signoff_top signoff run signoff/mrx_top.toml --release -j "$threads" &
    (
        step reset_four_state_netlists scripts/reset_four_state.sh --out "$out/reset_netlists" \
            --netlist build/mrx_top/6_final.v build/mrx_lane/6_final.v
        step scan_top make check-scan BLOCK=mrx_top SCAN_STAGE=6_final
        step final_top make check-final BLOCK=mrx_top
        step flat_func-ss make flat-timing-func-ss
        step flat_func-ff make flat-timing-func-ff
    ) &
    (
        step flat_shift-ss make flat-timing-shift-ss
        step flat_shift-ff make flat-timing-shift-ff
        step clock_report make clock-report
        step idle_power scripts/idle_power.sh --out "$out/idle_power" \
            --spef-top build/mrx_top/6_final.spef --spef-lane build/mrx_lane/6_final.spef \
            build/mrx_top/6_final.odb build/mrx_lane/6_final.odb
    ) &
    wait
else
    not_run "${top_steps[@]}"
fi

# ============================================================================
# Verdict
# ============================================================================

passed=$(grep -c "^pass " "$out/steps.txt")
failed=$(grep -c "^FAIL " "$out/steps.txt")
echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep "^FAIL " "$out/steps.txt" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
