#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."

simulator=${UNIT_SIMULATOR:-both}
verilator=${VERILATOR:-verilator}
case $simulator in
    verilator | four-state | both) ;;
    *) echo "UNIT_SIMULATOR must be verilator, four-state or both, not $simulator" >&2; exit 1 ;;
esac
if [ "$simulator" != four-state ] && ! command -v "$verilator" > /dev/null; then
    echo "no Verilator: $verilator is not on PATH" >&2
    exit 1
fi
if [ "$simulator" != verilator ]; then
    if [ -z "${FOUR_STATE:-}" ]; then
        echo "FOUR_STATE must name the four-state simulator's run command" >&2
        exit 1
    fi
    if ! command -v "${FOUR_STATE%% *}" > /dev/null; then
        echo "no four-state simulator: ${FOUR_STATE%% *} is not on PATH" >&2
        exit 1
    fi
fi

build=${BUILD_DIR:-build/rtl_deint}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
periods="889:1000 889:2503 1501:1000"
files=tests/unit/deint/files.f
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
passed=0
failed=0

# A run passes only on exit 0 with the bench's own PASS line in its log.
run() {
    name=$1
    shift
    if "$@" > "$build/$name.log" 2>&1 && grep -qx "PASS tb_demap_deint" "$build/$name.log"; then
        echo "$name: pass"
        passed=$((passed + 1))
    else
        echo "$name: FAIL, see $build/$name.log"
        failed=$((failed + 1))
    fi
}

# TWO-STATE RUNS
if [ "$simulator" != four-state ]; then
    "$verilator" --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --x-assign unique --x-initial unique --top-module tb_demap_deint -Mdir "$build/verilator" \
        -f $files -v "$cells" > "$build/verilator_build.log" 2>&1 \
        || { tail -n 30 "$build/verilator_build.log"; exit 1; }
    for seed in $seeds; do
        for pair in $periods; do
            demap=${pair%:*}
            dec=${pair#*:}
            run "verilator_${seed}_${demap}_$dec" "$build/verilator/Vtb_demap_deint" \
                +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed +demap_period=$demap +dec_period=$dec
        done
    done
fi

# FOUR-STATE RUNS
if [ "$simulator" != verilator ]; then
    for seed in $seeds; do
        for pair in $periods; do
            demap=${pair%:*}
            dec=${pair#*:}
            run "four_state_${seed}_${demap}_$dec" $FOUR_STATE -f $files -v "$cells" --timescale 1ps/1ps \
                --top tb_demap_deint +seed=$seed +demap_period=$demap +dec_period=$dec
        done
    done
fi

echo "deint bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
