#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# idle_power.sh : idle against workload power at TT from netlist activity
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/idle_power.sh [--out DIR] [--spef-top F] [--spef-lane F] TOP LANE"
    echo "       scripts/idle_power.sh --self-test [--out DIR]"
    echo "TOP and LANE are netlists (.v) or databases (.odb) of mrx_top and mrx_lane."
    exit 2
}

out=build/idle_power
spef_top=
spef_lane=
self_test=0
netlists=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)       out=$2; shift 2 ;;
        --spef-top)  spef_top=$2; shift 2 ;;
        --spef-lane) spef_lane=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        -h|--help)   usage ;;
        *)           netlists+=("$1"); shift ;;
    esac
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
jobs=${JOBS:-4}
mkdir -p "$out"

# Verilator can name a scope with a leading dollar (its own top, an unnamed
# primitive), which the SAIF reader of OpenSTA does not accept. Such scopes
# are dropped.
clean_saif() {
    awk '
        skip == 0 && match($0, /^ *\(INSTANCE \$/) {
            skip = 1
            indent = RLENGTH - length("(INSTANCE $")
            next
        }
        skip == 1 {
            if (match($0, /^ *\)$/) && RLENGTH - 1 == indent) {
                skip = 0
            }
            next
        }
        { print }
    ' "$1" > "$1.clean" && mv "$1.clean" "$1"
}

# ============================================================================
# Self-test
# ============================================================================

# Both bad inputs must make the check fail. The first measures the workload
# window as idle. The second simulates idle with the test enable of every
# clock gate forced high (tests/cases/idle_power_bad), so that idle keeps
# every gated clock running.
if [ "$self_test" = 1 ]; then
    for file in "$out/idle.saif" "$out/workload.saif" "$out/power.env"; do
        [ -f "$file" ] || { echo "SELF-TEST FAIL: $file missing, run the check first"; exit 1; }
    done
    # shellcheck disable=SC1091
    source "$out/power.env"
    status=0

    if IDLE_SAIF=$out/workload.saif LOAD_SAIF=$out/workload.saif \
       sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/self_test_swap.log" 2>&1; then
        echo "SELF-TEST FAIL: the workload window passed as idle"
        status=1
    elif grep -q "^IDLE POWER FAIL ratio" "$out/self_test_swap.log"; then
        echo "self-test: workload window as idle fails: $(grep '^IDLE POWER FAIL' "$out/self_test_swap.log")"
    else
        echo "SELF-TEST FAIL: the check did not run on the workload window as idle"
        status=1
    fi

    plusargs=$(grep -v '^#' tests/cases/idle_power_bad/plusargs)
    # shellcheck disable=SC2086
    "$out/obj/mrx_power" +test=workload +seed=1 +period_ns=0.941 $plusargs \
        +idle_saif="$out/bad_idle.saif" +load_saif="$out/bad_unused.saif" > "$out/self_test_sim.log" 2>&1 || true
    if ! grep -q "^WINDOW idle" "$out/self_test_sim.log" || [ ! -s "$out/bad_idle.saif" ]; then
        echo "SELF-TEST FAIL: the simulation with the gates held open gave no idle window"
        status=1
    elif ! clean_saif "$out/bad_idle.saif"; then
        echo "SELF-TEST FAIL: the idle activity of the bad input cannot be read"
        status=1
    elif IDLE_SAIF=$out/bad_idle.saif LOAD_SAIF=$out/workload.saif \
         sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/self_test_open.log" 2>&1; then
        echo "SELF-TEST FAIL: idle with every gated clock running passed"
        status=1
    elif grep -q "^IDLE POWER FAIL ratio" "$out/self_test_open.log"; then
        echo "self-test: idle with the gates held open fails: $(grep '^IDLE POWER FAIL' "$out/self_test_open.log")"
    else
        echo "SELF-TEST FAIL: the check did not run on idle with the gates held open"
        status=1
    fi

    [ "$status" = 0 ] && echo "SELF-TEST PASS"
    exit $status
fi

[ ${#netlists[@]} = 2 ] || usage

# ============================================================================
# Netlists
# ============================================================================

# A database is written out as Verilog, and netlists and parasitics are
# copied, so that the simulation and the power analysis read the same design
# while the flow goes on.
netlist() {
    local input=$1
    local name=$2
    rm -f "$out/$name.v"
    case $input in
        *.odb)
            printf 'read_db %s\nwrite_verilog %s\n' "$input" "$out/$name.v" > "$out/write_$name.tcl"
            openroad -no_init -no_splash -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1
            echo "$out/$name.v"
            ;;
        *.v)
            cp "$input" "$out/$name.v"
            echo "$out/$name.v"
            ;;
        *)
            echo "not a netlist or database: $input" >&2
            exit 2
            ;;
    esac
}

top_netlist=$(netlist "${netlists[0]}" mrx_top)
lane_netlist=$(netlist "${netlists[1]}" mrx_lane)
for file in "$top_netlist" "$lane_netlist"; do
    [ -s "$file" ] || { echo "IDLE POWER FAIL: missing netlist $file"; exit 1; }
done
if [ -n "$spef_top" ]; then
    cp "$spef_top" "$out/mrx_top.spef" || { echo "IDLE POWER FAIL: missing $spef_top"; exit 1; }
    spef_top=$out/mrx_top.spef
fi
if [ -n "$spef_lane" ]; then
    cp "$spef_lane" "$out/mrx_lane.spef" || { echo "IDLE POWER FAIL: missing $spef_lane"; exit 1; }
    spef_lane=$out/mrx_lane.spef
fi

# ============================================================================
# Gate-level testbench
# ============================================================================

# The testbench runs unchanged on the netlists, wrapped by a top that marks
# the two windows and a main that writes one SAIF file for each. Yosys names
# most cells with a leading underscore, so those are traced too.
#
# Every cell comes from a model that scripts/idle_power.py writes from the
# TT Liberty views of the RVT, LVT and SLVT flavours. The kit's own Verilog
# models cover RVT only, and change a flop's output in the active region, so
# in a zero-delay run a flop behind a clock gate can take its neighbour's new
# value, and the workload run fails.
libraries=()
for flavour in R L SL; do
    for group in AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
                 OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz \
                 SEQ_${flavour}VT_TT_nldm_220123.lib; do
        libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
done
python3 scripts/idle_power.py "$out/cells.v" "${libraries[@]}" > "$out/models.log" 2>&1 \
    || { echo "IDLE POWER FAIL: cell models, see $out/models.log"; exit 1; }

# Tap, fill and decap cells have no pins. The kit declares the RVT ones only.
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v"
done > "$out/physical.v"
verilator --cc --exe --build --timing --trace-saif --trace-underscore --no-trace-top -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Itb --top-module mrx_power --Mdir "$out/obj" -o mrx_power \
    scripts/idle_power.sv tb/mrx_tb.sv "$top_netlist" "$lane_netlist" sim/fakeram_*.v \
    "$out/cells.v" "$out/physical.v" \
    scripts/idle_power.cpp \
    > "$out/build.log" 2>&1 || { echo "IDLE POWER FAIL: build, see $out/build.log"; exit 1; }

# ============================================================================
# Workload run
# ============================================================================

"$out/obj/mrx_power" +test=workload +seed=1 +period_ns=0.941 \
    +idle_saif="$out/idle.saif" +load_saif="$out/workload.saif" > "$out/sim.log" 2>&1 || true
grep "^WINDOW\|^SAIF\|^BENCH\|^FIGURE" "$out/sim.log"
for file in "$out/idle.saif" "$out/workload.saif"; do
    [ -s "$file" ] || { echo "IDLE POWER FAIL: no activity in $file"; exit 1; }
    clean_saif "$file"
done
if ! grep -q "^BENCH PASS" "$out/sim.log"; then
    echo "IDLE POWER FAIL: the workload run does not pass on the netlists, see $out/sim.log"
    exit 1
fi
if grep -q "^WINDOW FAIL" "$out/sim.log"; then
    echo "IDLE POWER FAIL: window not found"
    exit 1
fi

# ============================================================================
# Power
# ============================================================================

cat > "$out/power.env" <<EOF
export TOP_NETLIST=$top_netlist
export LANE_NETLIST=$lane_netlist
export SPEF_TOP=$spef_top
export SPEF_LANE=$spef_lane
EOF
# shellcheck disable=SC1091
source "$out/power.env"
IDLE_SAIF=$out/idle.saif LOAD_SAIF=$out/workload.saif \
    sta -no_init -no_splash -exit scripts/idle_power.tcl 2>&1 | tee "$out/power.log"
grep -q "^IDLE POWER PASS" "$out/power.log"
