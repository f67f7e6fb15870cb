include = ["signoff/crx_top.limits.toml", "signoff/crx_top.common.toml"]
design = "build/rev/C/crx_top.json"

# Revision C keeps the top of revision B and places the lanes of revision C.
[files]
synth = "build/rev/B/crx_top/synth.v"
odb = "build/rev/B/crx_top/final.odb"
gds = "build/rev/C/crx_top/final.gds"

[[macro]]
name = "crx_lane"
lef = "build/rev/C/crx_lane/crx_lane.lef"
gds = "build/rev/C/crx_lane/final.gds"
lib = { slow = "build/rev/C/crx_lane/crx_lane_ss.lib", typical = "build/rev/C/crx_lane/crx_lane_tt.lib", fast = "build/rev/C/crx_lane/crx_lane_ff.lib" }

