#!/usr/bin/env bash
# Top-level bench with another slice count

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
slices=${1:-2}
shift $(($# > 0 ? 1 : 0))
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("+test=line +mode=strong +seed=41" "+test=line +mode=mixed +seed=42"
  "+test=line +mode=weak +seed=43" "+test=modes +seed=4")
work=${SLICES_WORK:-$root/build/slices_$slices}
jobs=${SLICES_JOBS:-4}

fail() {
  echo "[run_slices] FAIL: $*"
  exit 1
}

case "$slices" in
  2 | 3 | 4) ;;
  *) fail "NUM_SLICES=$slices, the design takes 2 to 4" ;;
esac

# the tools, the kit clock-gate model, and the RTL and bench files of design.json
source "$root/tb/bench_files.sh"
rm -rf "$work"
mkdir -p "$work/rtl"

# SLICES_RTL names a folder whose files replace the RTL and bench files of the same names
sources=()
for file in "${files[@]}" model/fakeram7_256x256.sv model/fakeregfile_64x64.sv; do
  path="$root/$file"
  if [ -n "${SLICES_RTL:-}" ] && [ -f "$SLICES_RTL/$(basename "$file")" ]; then
    path="$SLICES_RTL/$(basename "$file")"
    echo "[run_slices] $file taken from $path"
  fi
  [ -f "$path" ] || fail "$path not found"
  sources+=("$path")
done

# Set the slice count in a copy of scd.sv. Verilator sets parameters of the top module only, and
# the bench must not override the design's parameters, as the sign-off bench check requires.
for index in "${!sources[@]}"; do
  if [ "$(basename "${sources[$index]}")" = scd.sv ]; then
    sed -E "s/^(\s*parameter int NUM_SLICES = )[0-9]+/\1$slices/" "${sources[$index]}" > "$work/rtl/scd.sv"
    sources[$index]=$work/rtl/scd.sv
  fi
done
[ "$(grep -c "^\s*parameter int NUM_SLICES = $slices\b" "$work/rtl/scd.sv" 2> /dev/null)" = 1 ] ||
  fail "cannot set NUM_SLICES in scd.sv"

# build split into small functions at -O1, as the BER sweep does
echo "[run_slices] building the bench with NUM_SLICES=$slices in $work"
start=$SECONDS
timeout 2400 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module scd_tb -Mdir "$work/obj" -o bench \
  "${sources[@]}" "$cell_model" > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
echo "[run_slices] built in $((SECONDS - start)) s"

# run each test, and judge it by its exit code, its last bench line and its slice count
failures=0
cd "$root"
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /_}
  log="$work/${name//=/-}.log"
  echo "[run_slices] running $plusargs"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/bench" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  grep -E '^FIGURE|block time' "$log" | sed 's/^/[run_slices]   /'
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    echo "[run_slices] $plusargs: FAIL (exit $status, $((SECONDS - start)) s, see $log)"
    grep -m 8 '^BENCH FAIL' "$log" | sed 's/^/[run_slices]   /'
    failures=$((failures + 1))
  elif ! grep -q "^bench: CAP reads $slices slices\$" "$log"; then
    echo "[run_slices] $plusargs: FAIL, the bench did not read $slices slices from CAP, see $log"
    failures=$((failures + 1))
  else
    echo "[run_slices] $plusargs: PASS ($((SECONDS - start)) s)"
  fi
done

[ $failures -eq 0 ] || fail "$failures of ${#runs[@]} runs with NUM_SLICES=$slices failed"
echo "[run_slices] PASS"
