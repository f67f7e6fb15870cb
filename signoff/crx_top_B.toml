include = ["signoff/crx_top.limits.toml", "signoff/crx_top.common.toml"]
design = "build/rev/B/crx_top.json"

[files]
synth = "build/rev/B/crx_top/synth.v"
odb = "build/rev/B/crx_top/final.odb"
gds = "build/rev/B/crx_top/final.gds"

[[macro]]
name = "crx_lane"
lef = "build/crx_lane/crx_lane.lef"
gds = "build/crx_lane/final.gds"
lib = { slow = "build/crx_lane/crx_lane_ss.lib", typical = "build/crx_lane/crx_lane_tt.lib", fast = "build/crx_lane/crx_lane_ff.lib" }

# ECO 1 on the routed top of revision A
[frozen]
start = "build/crx_top/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["pd_threshold*"]
reason = "ECO 1 adds the six flops of PD_THRESHOLD (pd_threshold_negated, which hold 64 - T modulo 64), each on the nearest existing leaf of clk and spliced into an existing scan chain"
