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
