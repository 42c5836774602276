#!/usr/bin/env bash
# Four-state reset simulation on Icarus
#
# Usage: scripts/xprop_sim.sh [plusargs for the bench]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_WORK:-$root/build/scanwork/xprop}
timeout_seconds=${XPROP_TIMEOUT:-1200}
design=$root/${XPROP_DESIGN:-design.json}

fail() {
  echo "xprop: FAIL $*"
  exit 1
}

# find the tools and the kit clock-gate model
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_model" ] || fail "ASAP7 sequential cell model not found at $cell_model"

# list the RTL from the design description
mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$design") || fail "cannot read $design"
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL"
sources=()
for file in "${rtl[@]}" model/fakeram7_256x256.sv model/fakeregfile_64x64.sv tb/xprop/scd_xprop_tb.sv; do
  [ -f "$root/$file" ] || fail "$file not found"
  sources+=("$root/$file")
done
mkdir -p "$work"

# build
echo "[xprop] building with Icarus"
if ! timeout "$timeout_seconds" iverilog -g2012 -s scd_xprop_tb -o "$work/xprop.vvp" "${sources[@]}" "$cell_model" \
    > "$work/build.log" 2>&1; then
  grep -m 5 ': error:' "$work/build.log" | sed 's/^/[xprop] /'
  count=$(grep -o '[0-9]* error(s)' "$work/build.log" | tail -1)
  fail "Icarus build failed${count:+ with $count}, see $work/build.log"
fi

# simulate
echo "[xprop] simulating"
timeout "$timeout_seconds" vvp -n "$work/xprop.vvp" +seed=1 "$@" > "$work/run.log" 2>&1
status=$?
grep '^XPROP' "$work/run.log" | sed 's/^XPROP /[xprop] /'
[ $status -ne 124 ] || fail "simulation timed out after $timeout_seconds s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/run.log"
result=$(grep '^XPROP RESULT' "$work/run.log" | tail -1)
case "$result" in
  "XPROP RESULT PASS")
    echo "xprop: PASS"
    ;;
  "XPROP RESULT FAIL "*)
    fail "${result#XPROP RESULT FAIL }"
    ;;
  *)
    fail "no result from the simulation, see $work/run.log"
    ;;
esac
