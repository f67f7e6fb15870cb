include = ["signoff/crx_top.limits.toml", "signoff/crx_top.common.toml"]
design = "designs/crx_top.json"

[files]
synth = "build/crx_top/synth.v"
odb = "build/crx_top/final.odb"
gds = "build/crx_top/final.gds"

[[macro]]
name = "crx_lane"
lef = "build/crx_lane/crx_lane.lef"
gds = "build/crx_lane/final.gds"
lib = { slow = "build/crx_lane/crx_lane_ss.lib", typical = "build/crx_lane/crx_lane_tt.lib", fast = "build/crx_lane/crx_lane_ff.lib" }
