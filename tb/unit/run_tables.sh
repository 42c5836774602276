#!/usr/bin/env bash
# GF table unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${TABLE_RTL:-rtl}
build=build/tables/unit

if ! command -v iverilog > /dev/null; then
  echo "run_tables: iverilog not found"
  echo "TABLES FAIL"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# build and run the exhaustive check
echo "run_tables: checking every entry of the cubic root, power 254 and position tables"
iverilog -g2012 -o "$build/tables" tb/unit/scd_gf_tables_tb.sv \
  "$rtl/scd_gf_cubic_roots.sv" "$rtl/scd_gf_power254.sv" "$rtl/scd_gf_position.sv"
timeout 300 vvp -n "$build/tables" | tee "$build/tables.log"
grep -q "^TABLES PASS" "$build/tables.log"
