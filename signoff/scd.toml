# Polmont-SCD sign-off configuration, frozen layout

include = ["signoff/scd.limits.toml", "signoff/scd.power.toml", "signoff/scd.common.toml"]
design = "design.json"
patience = 4

# The layout database to judge; an earlier stage can be named while working (-D layout=3_place).
[vars]
layout = "final"

[files]
synth = "build/scd/1_synth.v"
odb = "build/scd/$layout.odb"
gds = "build/scd/final.gds"
