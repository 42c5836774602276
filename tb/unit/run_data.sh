#!/usr/bin/env bash
# Data side unit tests: ingress, engine, egress and data port.
# Usage: tb/unit/run_data.sh [test ...]   (default: all four)
# DATA_RTL_DIR runs the tests on another copy of the data side RTL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DATA_BUILD:-$root/build/data}
rtl=${DATA_RTL_DIR:-$root/rtl}
seed=${SEED:-1}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(dataport egress colsyn ingress)
fi

common=(
  "$root/rtl/scd_pkg.sv"
  "$root/model/fakeram7_256x256.sv"
  "$root/rtl/scd_data_ram.sv"
  "$rtl/scd_dataport.sv"
  "$rtl/scd_syndrome_step.sv"
  "$rtl/scd_colsyn.sv"
  "$rtl/scd_egress.sv"
  "$rtl/scd_ingress.sv"
)

for tool in verilator iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
for file in "${common[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

failed=0
for test in "${tests[@]}"; do
  top=scd_data_${test}_tb
  bench=$root/tb/unit/$top.sv
  if [ ! -f "$bench" ]; then
    echo "FAIL $top: no testbench"
    failed=1
    continue
  fi

  # Verilator
  echo "== $top: verilator, seed $seed"
  mkdir -p "$build/$test"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/$test" --top-module "$top" "${common[@]}" "$bench" \
      > "$build/$test/verilate.log" 2>&1; then
    echo "FAIL $top: verilator build failed, see $build/$test/verilate.log"
    failed=1
    continue
  fi
  if ! timeout 600 "$build/$test/V$top" +seed="$seed" +verilator+seed+"$seed" > "$build/$test/run.log" 2>&1; then
    tail -n 20 "$build/$test/run.log"
    echo "FAIL $top: verilator run failed"
    failed=1
    continue
  fi
  grep -v '^- ' "$build/$test/run.log"
  if ! grep -q "^PASS $top" "$build/$test/run.log"; then
    echo "FAIL $top: no PASS line"
    failed=1
    continue
  fi

  # Icarus
  echo "== $top: icarus, seed $seed"
  if ! iverilog -g2012 -o "$build/$test/icarus.vvp" -s "$top" "${common[@]}" "$bench" \
      > "$build/$test/icarus_build.log" 2>&1; then
    cat "$build/$test/icarus_build.log"
    echo "FAIL $top: icarus build failed"
    failed=1
    continue
  fi
  if ! timeout 1200 vvp -n "$build/$test/icarus.vvp" +seed="$seed" > "$build/$test/icarus.log" 2>&1; then
    tail -n 20 "$build/$test/icarus.log"
    echo "FAIL $top: icarus run failed"
    failed=1
    continue
  fi
  if ! grep -q "^PASS $top" "$build/$test/icarus.log"; then
    tail -n 20 "$build/$test/icarus.log"
    echo "FAIL $top: no PASS line under icarus"
    failed=1
    continue
  fi
  echo "PASS $top under icarus"
done

if [ $failed -ne 0 ]; then
  echo "FAIL: data side unit tests"
  exit 1
fi
echo "PASS: data side unit tests"
