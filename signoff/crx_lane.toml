include = ["signoff/crx_lane.limits.toml", "signoff/crx_lane.common.toml"]
design = "designs/crx_lane.json"

[files]
synth = "build/crx_lane/synth.v"
odb = "build/crx_lane/final.odb"
gds = "build/crx_lane/final.gds"
