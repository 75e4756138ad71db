#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : every level to GDS, the sign-off runs and the own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_checks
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
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
}

# ============================================================================
# Layout
# ============================================================================

# A level that does not build stops the run, since every check below reads
# its final database.
make final BLOCK=mrx_lane THREADS="$threads" || exit 1
make views || exit 1
make handoff-mrx_lane || exit 1
make final BLOCK=mrx_top THREADS="$threads" || exit 1
make handoff-mrx_top || exit 1

# ============================================================================
# Sign-off runs
# ============================================================================

# The lane first, since the top's levels check reads the lane's run. Each
# level's rebuilt check compares its committed hand-off abstracts with those
# just built, and its record check the run's main figures with
# runs/signoff.csv. These are release runs: nothing may be open.
step signoff_lane signoff run signoff/mrx_lane.toml --release -j "$threads"
step signoff_top signoff run signoff/mrx_top.toml --release -j "$threads"

# ============================================================================
# Own checks
# ============================================================================

step bench make bench
step loop_latency scripts/loop_latency.sh build/bench/phase_loop.log
step reset_four_state scripts/reset_four_state.sh --out "$out/reset_rtl"
step reset_four_state_netlists scripts/reset_four_state.sh --out "$out/reset_netlists" \
    --netlist build/mrx_top/6_final.v build/mrx_lane/6_final.v
step scan_lane make check-scan BLOCK=mrx_lane SCAN_STAGE=6_final
step scan_top make check-scan BLOCK=mrx_top SCAN_STAGE=6_final
step final_lane make check-final BLOCK=mrx_lane
step final_top make check-final BLOCK=mrx_top
for session in func-ss func-ff shift-ss shift-ff; do
    step "flat_$session" make "flat-timing-$session"
done
step clock_report make clock-report
step idle_power scripts/idle_power.sh --out "$out/idle_power" \
    --spef-top build/mrx_top/6_final.spef --spef-lane build/mrx_lane/6_final.spef \
    build/mrx_top/6_final.odb build/mrx_lane/6_final.odb

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
