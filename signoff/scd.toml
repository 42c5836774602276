# Polmont-SCD sign-off configuration

include = "signoff/scd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/scd/1_synth.v"
odb = "build/scd/final.odb"
gds = "build/scd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

# drive and load of every port, as the interface states them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift the functional budgets still stand, at the tester's clock.
[[timing.port]]
name = ["ing_data*", "ing_valid", "ing_sync", "ing_credit"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["egr_data*", "egr_valid", "egr_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, against clk in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
