include = ["signoff/crx_lane.limits.toml", "signoff/crx_lane.common.toml"]
design = "build/rev/C/crx_lane.json"

[files]
synth = "build/rev/C/crx_lane/synth.v"
odb = "build/rev/C/crx_lane/final.odb"
gds = "build/rev/C/crx_lane/final.gds"

# ECO 2 on the routed lane of revision B, which is that of revision A
[frozen]
start = "build/crx_lane/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
