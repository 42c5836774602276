#!/usr/bin/env bash
# Decode core unit tests: syndrome bank and scheduler
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/core"
mkdir -p "$out"
cd "$root"

for tool in verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_core: $tool not found"
    echo "CORE FAIL"
    exit 1
  fi
done

core_files="rtl/scd_pkg.sv rtl/scd_fifo.sv rtl/scd_synbank.sv rtl/scd_syn_ram.sv
  model/fakeregfile_64x64.sv rtl/scd_xbar.sv rtl/scd_dispatch.sv rtl/scd_collect.sv
  rtl/scd_flipq.sv rtl/scd_window.sv rtl/scd_sched.sv"
bank_files="rtl/scd_pkg.sv rtl/scd_synbank.sv rtl/scd_syn_ram.sv model/fakeregfile_64x64.sv"
failed=0

# build with Verilator, run, and look for the pass line
run_verilator() {
  local name=$1 top=$2 pass=$3 limit=$4
  shift 4
  echo "run_core: building $name"
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "run_core: $name does not build, see $out/$name.build.log"
    failed=1
    return
  fi
  echo "run_core: running $name"
  if timeout "$limit" "$out/$name/$name" > "$out/$name.log" 2>&1 && grep -q "^$pass\$" "$out/$name.log"; then
    grep -E "^FIGURE|PASS" "$out/$name.log" || true
  else
    tail -n 20 "$out/$name.log"
    echo "run_core: $name failed"
    failed=1
  fi
}

# the bank under both simulators
run_verilator bank_tb scd_core_bank_tb "BANK PASS" 120 $bank_files tb/unit/scd_core_bank_tb.sv

echo "run_core: running bank_tb under Icarus"
if iverilog -g2012 -o "$out/bank_tb.vvp" -s scd_core_bank_tb $bank_files tb/unit/scd_core_bank_tb.sv > "$out/bank_icarus.build.log" 2>&1 \
    && timeout 120 vvp -n "$out/bank_tb.vvp" > "$out/bank_icarus.log" 2>&1 \
    && grep -q "^BANK PASS\$" "$out/bank_icarus.log"; then
  echo "BANK PASS (Icarus)"
else
  tail -n 20 "$out/bank_icarus.build.log" "$out/bank_icarus.log" || true
  echo "run_core: bank_tb failed under Icarus"
  failed=1
fi

# the scheduler with 3 slices, and with 2 and 4
for slices in 3 2 4; do
  run_verilator "sched_tb_$slices" scd_core_sched_tb "SCHED PASS" 300 -GNUM_SLICES="$slices" \
    $core_files tb/unit/scd_core_sched_tb.sv
done

if [ "$failed" -ne 0 ]; then
  echo "CORE FAIL"
  exit 1
fi
echo "CORE PASS"
