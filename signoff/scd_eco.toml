# Polmont-SCD sign-off configuration, line-idle ECO on the frozen layout

include = ["signoff/scd.limits.toml", "signoff/scd.power.toml", "signoff/scd.common.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/scd/1_synth.v"
odb = "build/eco/scd/final.odb"
gds = "build/eco/scd/final.gds"

[frozen]
start = "build/scd/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds nine cells to the line-idle count of the ingress and routes their nets again; ports, pins, the outline, the clock tree and every placed cell of the frozen layout stay"
