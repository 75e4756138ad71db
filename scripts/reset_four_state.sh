#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_four_state.sh : Icarus four-state reset check of the top level
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_four_state
self_test=0
netlists=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)       out=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        --netlist)   netlists=("$2" "$3"); shift 3 ;;
        *)
            echo "usage: scripts/reset_four_state.sh [--out DIR] [--self-test] [--netlist TOP.v LANE.v]"
            exit 2
            ;;
    esac
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Netlists of both levels run on the kit's cell models, whose primitives
# carry X more faithfully than the RTL's if and case statements do. The kit
# models RVT cells only, so each LVT and SLVT cell wraps its RVT twin, which
# has the same function.
if [ ${#netlists[@]} = 2 ]; then
    for file in "${netlists[@]}"; do
        [ -s "$file" ] || { echo "RESET FAIL: missing netlist $file"; exit 1; }
    done
    awk '
        function emit(flavour,    text, count, names, i) {
            text = "module " base "_ASAP7_75t_" flavour " (" ports ");\n" declarations
            text = text "  " base "_ASAP7_75t_R u_cell ("
            count = split(ports, names, /, */)
            for (i = 1; i <= count; i++) {
                text = text (i > 1 ? ", " : "") "." names[i] "(" names[i] ")"
            }
            print text ");\nendmodule\n"
        }
        /^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
            base = $2
            sub(/_ASAP7_75t_R.*/, "", base)
            ports = $0
            sub(/^[^(]*\( */, "", ports)
            sub(/ *\);.*$/, "", ports)
            declarations = ""
            reading = 1
            next
        }
        reading && /^[ \t]*(input|output)[ \t]/ {
            line = $0
            sub(/^[ \t]*/, "  ", line)
            declarations = declarations line "\n"
            next
        }
        reading {
            reading = 0
            emit("L")
            emit("SL")
        }
    ' "$cells"/asap7sc7p5t_*_RVT_TT_*.v > "$out/flavours.v"
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" "$cells/empty.v"
    done >> "$out/flavours.v"
    defines=(-DNETLIST)
    sources=(tb/reset_four_state_tb.sv "${netlists[@]}" sim/fakeram_*.v "$cells"/asap7sc7p5t_*_RVT_TT_*.v
             "$out/flavours.v")
else
    # Icarus 13 cannot elaborate the indexed part-selects of three-dimensional
    # packed arrays in mrx_inv_datapath, so that module alone is taken through
    # Yosys elaboration (proc only, no optimisation) and simulated from the
    # Verilog it writes. Its parameter is restored from the engine's value.
    tag_width=$(sed -n 's/^ *localparam int TAG_WIDTH *= *\([0-9]*\);.*/\1/p' rtl/top/mrx_inv_engine.sv)
    if [ -z "$tag_width" ]; then
        echo "RESET FAIL: TAG_WIDTH not found in mrx_inv_engine"
        exit 1
    fi
    datapath=$out/mrx_inv_datapath.v
    yosys -q -l "$out/datapath.log" -p "read_slang --top mrx_inv_datapath -G TAG_WIDTH=$tag_width \
        --keep-hierarchy $(ls rtl/top/mrx_inv_*.sv | tr '\n' ' '); hierarchy -top mrx_inv_datapath; proc; \
        opt_clean; write_verilog -noattr $datapath.elab" || { echo "RESET FAIL: datapath elaboration"; exit 1; }
    sed "s/^module mrx_inv_datapath(/module mrx_inv_datapath #(parameter TAG_WIDTH = $tag_width) (/" \
        "$datapath.elab" > "$datapath"
    grep -q "^module mrx_inv_datapath #" "$datapath" || { echo "RESET FAIL: datapath module not written"; exit 1; }

    defines=()
    sources=(tb/reset_four_state_tb.sv rtl/common/*.sv rtl/lane/*.sv)
    for file in rtl/top/*.sv; do
        [ "$file" = rtl/top/mrx_inv_datapath.sv ] || sources+=("$file")
    done
    sources+=("$datapath" sim/fakeram_*.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

rm -f "$out/reset.vvp"
iverilog -g2012 "${defines[@]}" -o "$out/reset.vvp" -s reset_four_state_tb "${sources[@]}" > "$out/build.log" 2>&1
if [ ! -s "$out/reset.vvp" ] || grep -q "error" "$out/build.log"; then
    grep "error" "$out/build.log"
    echo "RESET FAIL: Icarus build, see $out/build.log"
    exit 1
fi

# ============================================================================
# Run
# ============================================================================

run() {
    local log=$1
    shift
    timeout 600 vvp -n "$out/reset.vvp" "$@" > "$log" 2>&1
    grep -v "^VCD info\|\$finish called" "$log"
    if grep -q "VVP ERROR\|^ERROR" "$log"; then
        echo "RESET FAIL: simulator error"
        return 1
    fi
    grep -q "^RESET PASS" "$log" && ! grep -q "^FAIL" "$log"
}

if [ "$self_test" = 0 ]; then
    run "$out/reset.log"
    exit $?
fi

# The case holds a reset at X instead of releasing it. The self-test passes
# only when the check fails, and fails on every signal the case expects.
plusargs=$(grep -v '^#' tests/cases/reset_x/plusargs)
# shellcheck disable=SC2086
if run "$out/reset_x.log" $plusargs; then
    echo "SELF-TEST FAIL: the check passed with $plusargs"
    exit 1
fi
grep -q "^RESET FAIL [0-9]" "$out/reset_x.log" || { echo "SELF-TEST FAIL: the run did not finish"; exit 1; }
while read -r signal; do
    [ -z "$signal" ] && continue
    grep -q "^FAIL *$signal " "$out/reset_x.log" || { echo "SELF-TEST FAIL: $signal not reported unknown"; exit 1; }
done < <(grep -v '^#' tests/cases/reset_x/expect)
echo "SELF-TEST PASS"
