#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${1:-${UNIT_SIMULATOR:-both}}
seed=${2:-1}
shift $(( $# < 2 ? $# : 2 ))
verilator=${VERILATOR:-verilator}
case $mode in
  verilator | four-state | both) ;;
  *) echo "the simulator must be verilator, four-state or both, not $mode" >&2; exit 1 ;;
esac
work=${FRONT_BUILD:-$root/build/rtl_front/unit}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# FILE LIST
mkdir -p "$work"
list=$work/files.f
{
  echo "$root/rtl/demap_clock_gate.v"
  echo "$root/rtl/demap_sram_256x32.v"
  echo "$root/rtl/demap_sram_128x64.v"
  echo "$root/rtl/demap_ingress.v"
  echo "$root/rtl/demap_chan_store.v"
  echo "$root/rtl/demap_mrc_lane.v"
  echo "$root/rtl/demap_pair_buf.v"
  echo "$root/tb/macros/fakeram7_256x32.v"
  echo "$root/tb/macros/fakeram7_128x64.v"
  echo "$cells"
  echo "$root/tests/unit/front/tb_demap_front.sv"
} > "$list"

# SIMULATORS
if [ "$mode" != four-state ] && ! command -v "$verilator" > /dev/null; then
  echo "no Verilator: $verilator is not on PATH" >&2
  exit 1
fi
if [ "$mode" != verilator ]; then
  if [ -z "${FOUR_STATE:-}" ]; then
    echo "FOUR_STATE must name the four-state simulator's run command" >&2
    exit 1
  fi
  if ! command -v "${FOUR_STATE%% *}" > /dev/null; then
    echo "no four-state simulator: ${FOUR_STATE%% *} is not on PATH" >&2
    exit 1
  fi
fi

status=0

# VERILATOR
if [ "$mode" = verilator ] || [ "$mode" = both ]; then
  "$verilator" --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_demap_front -f "$list" --Mdir "$work/verilator" -o tb_demap_front > "$work/verilator.log" 2>&1 \
    || { tail -n 30 "$work/verilator.log"; exit 1; }
  "$work/verilator/tb_demap_front" +seed="$seed" "$@" | tee "$work/verilator_run.log" || status=1
  grep -qx "front bench: 1 passed, 0 failed" "$work/verilator_run.log" || { echo "no pass line from Verilator"; status=1; }
fi

# FOUR-STATE SIMULATOR
if [ "$mode" = four-state ] || [ "$mode" = both ]; then
  (cd "$work" && $FOUR_STATE -f "$list" --timescale 1ns/1ps --top tb_demap_front +seed="$seed" "$@") \
    | tee "$work/four_state_run.log" || status=1
  grep -qx "front bench: 1 passed, 0 failed" "$work/four_state_run.log" || { echo "no pass line from the four-state simulator"; status=1; }
fi

exit $status
