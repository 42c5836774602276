#!/usr/bin/env bash
# APB, crossing and wrapper unit test on Verilator and Icarus
#
# Usage: tb/unit/run_apb.sh [seeds]
# Runs each slice count on Verilator with the given number of seeds (default
# 4), sweeping the resets in steps of one clk cycle, and on Icarus with
# ICARUS_SEEDS seeds (default 1) in coarser random steps, because Icarus is
# about fifty times slower. APB_PLUSARGS adds plusargs to every run.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/apb"
seeds=${1:-4}
icarus_seeds=${ICARUS_SEEDS:-1}
plusargs=${APB_PLUSARGS:-}
failures=0

# find the tools and the kit clock-gate model
for tool in verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "FAIL: ASAP7 sequential cell model not found at $cell_model"
  exit 1
fi

sources=(
  "$root/rtl/scd_sync.sv"
  "$root/rtl/scd_reset_sync.sv"
  "$root/rtl/scd_clock_gate.sv"
  "$root/rtl/scd_data_ram.sv"
  "$root/rtl/scd_syn_ram.sv"
  "$root/rtl/scd_apb.sv"
  "$root/rtl/scd_cfg_sync.sv"
  "$root/rtl/scd_counters.sv"
  "$root/model/fakeram7_256x256.sv"
  "$root/model/fakeregfile_64x64.sv"
  "$root/tb/unit/scd_apb_tb.sv"
)

mkdir -p "$build"

# run one simulation and judge it by its exit code and its last verdict
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  timeout 900 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS$' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "[run_apb] $name: PASS ($(grep -o '[0-9]* checks' "$log" | tail -1))"
  else
    echo "[run_apb] $name: FAIL (exit $status, log $log)"
    grep -m 10 'FAIL' "$log"
    failures=$((failures + 1))
  fi
}

for slices in 2 3 4; do
  # build with Verilator
  echo "[run_apb] building Verilator model, NUM_SLICES=$slices"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique -GNUM_SLICES=$slices \
      --top-module scd_apb_tb -Mdir "$build/verilator_$slices" -o scd_apb_tb \
      "${sources[@]}" "$cell_model" > "$build/verilator_$slices.build.log" 2>&1; then
    echo "[run_apb] FAIL: Verilator build, see $build/verilator_$slices.build.log"
    failures=$((failures + 1))
    continue
  fi

  # build with Icarus
  echo "[run_apb] building Icarus model, NUM_SLICES=$slices"
  if ! iverilog -g2012 -P scd_apb_tb.NUM_SLICES=$slices -s scd_apb_tb -o "$build/icarus_$slices.vvp" \
      "${sources[@]}" "$cell_model" > "$build/icarus_$slices.build.log" 2>&1; then
    echo "[run_apb] FAIL: Icarus build, see $build/icarus_$slices.build.log"
    failures=$((failures + 1))
    continue
  fi

  # run the seeds on both simulators
  for ((seed = 1; seed <= seeds; seed++)); do
    value=$((slices * 1000 + seed))
    # shellcheck disable=SC2086
    run "verilator_${slices}_seed$value" "$build/verilator_$slices/scd_apb_tb" +seed=$value \
      +verilator+seed+$value +verilator+rand+reset+2 $plusargs
  done
  for ((seed = 1; seed <= icarus_seeds; seed++)); do
    value=$((slices * 1000 + 500 + seed))
    # shellcheck disable=SC2086
    run "icarus_${slices}_seed$value" vvp -n "$build/icarus_$slices.vvp" +seed=$value +steps=16 $plusargs
  done
done

if [ $failures -ne 0 ]; then
  echo "[run_apb] FAIL: $failures runs failed"
  exit 1
fi
echo "[run_apb] PASS"
