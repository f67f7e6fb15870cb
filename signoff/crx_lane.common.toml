[[mode]]
name = "func"
sdc = ["constraints/crx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_lane_shift.sdc"]

# Lane edge budgets: every lane port is registered on both sides, and the
# top keeps 60% of the period for its side of each crossing.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [0.0, 0.5454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Macros of the rest of the top, which the testbench builds around the lane
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops replace the plain flops after floorplan and are stitched after global placement; the RTL declares the scan ports and ties the outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass, and declares test_mode only so that every partition carries the same test ports"
