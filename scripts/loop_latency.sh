#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# loop_latency.sh : phase loop latency from the testbench against its limit
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

limit=24

# The phase_loop run's log, from make bench by default
log=${1:-build/bench/phase_loop.log}

if [ "$log" = "--self-test" ]; then
    if scripts/loop_latency.sh tests/cases/loop_latency_bad/phase_loop.log; then
        echo "SELF-TEST FAIL: the check passed on a latency above the limit"
        exit 1
    fi
    echo "SELF-TEST PASS"
    exit 0
fi

if [ ! -s "$log" ]; then
    echo "FAIL loop_latency: no log $log"
    exit 1
fi
if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL loop_latency: the phase_loop run did not pass ($log)"
    exit 1
fi
figures=$(grep -c '^FIGURE loop_latency_cycles [0-9]\+$' "$log")
if [ "$figures" != 1 ]; then
    echo "FAIL loop_latency: $figures latency figures in $log, one expected"
    exit 1
fi
cycles=$(awk '/^FIGURE loop_latency_cycles /{print $3}' "$log")
if [ "$cycles" -le "$limit" ]; then
    echo "PASS loop_latency $cycles cycles (at most $limit)"
else
    echo "FAIL loop_latency $cycles cycles (at most $limit)"
    exit 1
fi
