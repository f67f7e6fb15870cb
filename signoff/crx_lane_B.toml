include = ["signoff/crx_lane.limits.toml", "signoff/crx_lane.common.toml"]
design = "build/rev/B/crx_lane.json"

# Revision B leaves the lane as revision A built it, so nothing is frozen
# against another database.
[files]
synth = "build/crx_lane/synth.v"
odb = "build/crx_lane/final.odb"
gds = "build/crx_lane/final.gds"

