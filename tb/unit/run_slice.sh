#!/usr/bin/env bash
# Algebraic slice unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# take an optional seed, and SLICE_RTL to test slice sources from another folder
seed=${1:-1}
rtl=${SLICE_RTL:-rtl}
build=build/slice/unit
kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_slice: $tool not found"
    echo "SLICE FAIL"
    exit 1
  fi
done
if [ ! -f "$kit_cells" ]; then
  echo "run_slice: $kit_cells not found"
  echo "SLICE FAIL"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build/tables"

# check that the committed tables match their generator
echo "run_slice: regenerating GF tables"
python3 scripts/gen_gf_tables.py "$build/tables" > /dev/null
for table in "$build"/tables/*.sv; do
  if ! cmp -s "$table" "rtl/$(basename "$table")"; then
    echo "run_slice: rtl/$(basename "$table") differs from scripts/gen_gf_tables.py"
    echo "SLICE FAIL"
    exit 1
  fi
done

sources=(
  rtl/scd_pkg.sv
  rtl/scd_clock_gate.sv
  "$rtl"/scd_gf_power254.sv
  "$rtl"/scd_gf_position.sv
  "$rtl"/scd_gf_cubic_roots.sv
  "$rtl"/scd_gf_quadratic_root.sv
  "$rtl"/scd_slice_pipe.sv
  "$rtl"/scd_slice_cubic_lane.sv
  "$rtl"/scd_slice_quadratic_lane.sv
  "$rtl"/scd_slice.sv
  tb/unit/scd_slice_tb.sv
)

echo "run_slice: building with verilator from $rtl"
# the kit cell models bring the ICG; their specify blocks are ignored
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -Wno-SPECIFYIGN \
  --top-module scd_slice_tb --Mdir "$build/obj" -o scd_slice_tb \
  "$kit_cells" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "run_slice: build failed"
  echo "SLICE FAIL"
  exit 1
}

echo "run_slice: running, seed $seed"
status=0
timeout 600 "$build/obj/scd_slice_tb" "+seed=$seed" 2>&1 | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^SLICE PASS" "$build/run.log"; then
  echo "run_slice: test failed (status $status)"
  grep -q "^SLICE FAIL" "$build/run.log" || echo "SLICE FAIL"
  exit 1
fi
