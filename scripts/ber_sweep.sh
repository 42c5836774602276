#!/usr/bin/env bash
# Input BER sweep of the top-level bench
#
# Usage: scripts/ber_sweep.sh [BER ...]
# BER_SEED, BER_BLOCKS, BER_JOBS and BER_WORK set the seed, the blocks of
# each run, the runs side by side and the build folder.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BER_WORK:-$root/build/ber-sweep}
seed=${BER_SEED:-21}
blocks=${BER_BLOCKS:-4000}
jobs=${BER_JOBS:-4}
rates=("$@")
[ ${#rates[@]} -gt 0 ] || rates=(1.0e-3 1.2e-3 1.4e-3 1.44e-3 1.46e-3 1.48e-3 1.5e-3 1.52e-3 1.6e-3 2.0e-3 2.5e-3
  3.0e-3 3.5e-3 4.0e-3 5.0e-3)

fail() {
  echo "ber-sweep: FAIL $*"
  exit 1
}

# the tools, the kit clock-gate model, and the RTL and bench files of design.json
source "$root/tb/bench_files.sh"
sources=()
for file in "${files[@]}" model/fakeram7_256x256.sv model/fakeregfile_64x64.sv; do
  [ -f "$root/$file" ] || fail "$file not found"
  sources+=("$root/$file")
done
mkdir -p "$work"

# find whether a source is newer than the bench
stale=0
[ -x "$work/obj/bench" ] || stale=1
for file in "${sources[@]}" "$cell_model"; do
  [ "$file" -nt "$work/obj/bench" ] && stale=1
done

# Build the bench split into small functions at -O1, because one large C++ file of the whole
# design takes the compiler over half an hour.
if [ $stale -eq 0 ]; then
  echo "[ber-sweep] bench in $work is up to date"
else
  echo "[ber-sweep] building the bench with Verilator in $work"
  rm -rf "$work/obj"
  timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module scd_tb -Mdir "$work/obj" -o bench \
    "${sources[@]}" "$cell_model" > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
fi

# run the points, at most $jobs at a time
timeout_us=$((blocks * 3 + 200))
cd "$root"
for rate in "${rates[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "[ber-sweep] BER $rate, seed $seed, $blocks blocks"
  timeout 1800 "$work/obj/bench" +test=ber_sweep +ber="$rate" +seed="$seed" +blocks="$blocks" \
    +timeout_us="$timeout_us" +period_ns=1 > "$work/ber_$rate.log" 2>&1 &
done
wait

# tabulate, and judge each run by its last bench line
failures=0
table="$work/table.txt"
printf '%-8s %7s %10s %8s %12s %12s %8s %8s %8s %8s\n' BER blocks flips/blk fails "wait cycles" "wait share" held "blk cyc" Gb/s latency \
  > "$table"
onset=""
first_wait=""
for rate in "${rates[@]}"; do
  log="$work/ber_$rate.log"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    echo "[ber-sweep] BER $rate: FAIL, see $log"
    grep -m 5 '^BENCH FAIL' "$log"
    failures=$((failures + 1))
    continue
  fi
  declare -A figure=()
  while read -r _ name value; do
    figure[$name]=$value
  done < <(grep '^FIGURE ' "$log")
  for name in credit_wait_cycles line_cycles throttled_blocks block_cycles latency_cycles flips fails; do
    if [ -z "${figure[$name]:-}" ]; then
      echo "[ber-sweep] BER $rate: FAIL, no FIGURE $name in $log"
      failures=$((failures + 1))
      continue 2
    fi
  done
  row=$(python3 -c "import sys
rate, blocks, waits, cycles, held, block, latency, flips, fails = sys.argv[1:]
share = int(waits) / int(cycles)
print(f'{rate:<8} {blocks:>7} {int(flips) / int(blocks):>10.1f} {fails:>8} {waits:>12} {100 * share:>11.3f}% {held:>8} '
      f'{block:>8} {128 * (1 - share):>8.2f} {latency:>8}')
print('over' if share > 0.005 else 'under', 'waits' if int(waits) > 0 else 'none')" \
    "$rate" "$blocks" "${figure[credit_wait_cycles]}" "${figure[line_cycles]}" "${figure[throttled_blocks]}" \
    "${figure[block_cycles]}" "${figure[latency_cycles]}" "${figure[flips]}" "${figure[fails]}") || {
    echo "[ber-sweep] BER $rate: FAIL, figures in $log do not parse"
    failures=$((failures + 1))
    continue
  }
  echo "${row%%$'\n'*}" >> "$table"
  read -r share_state wait_state <<< "${row##*$'\n'}"
  if [ -z "$onset" ] && [ "$share_state" = over ]; then
    onset=$rate
  fi
  if [ -z "$first_wait" ] && [ "$wait_state" = waits ]; then
    first_wait=$rate
  fi
  unset figure
done

# print the table and the onset
cat "$table"
echo "[ber-sweep] first BER with any credit wait after block 8: ${first_wait:-none}"
echo "[ber-sweep] first BER with more than 0.5% credit-wait cycles after block 8: ${onset:-none}"
[ $failures -eq 0 ] || fail "$failures of ${#rates[@]} runs failed"
echo "ber-sweep: PASS"
