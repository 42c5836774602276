# Shared by tb/run_slices.sh and scripts/ber_sweep.sh, which source it after defining
# fail and root: checks the tools of a Verilator bench build, and sets cell_model to
# the kit's sequential cell model and files to the RTL and bench files of design.json.
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_model" ] || fail "ASAP7 sequential cell model not found at $cell_model"
mapfile -t files < <(python3 -c "import json, sys
design = json.load(open(sys.argv[1]))
print('\n'.join(design['files'] + design['bench']['files']))" "$root/design.json") || fail "cannot read design.json"
[ ${#files[@]} -gt 2 ] || fail "design.json lists no RTL"
