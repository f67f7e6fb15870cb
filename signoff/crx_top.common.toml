[[mode]]
name = "func"
sdc = ["constraints/crx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_top_shift.sdc"]

# Budgets that the locked limits leave open: the AHB reset as the AHB
# inputs, the test ports at a quarter period, and every port in shift no
# looser than in func.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2273]
output_ns = [0.0, 0.2273]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops replace the plain flops after floorplan and are stitched after global placement; the RTL declares the scan ports and ties the top's own outputs low"

# The reset entries come first in shift, where the test bypass of the reset
# synchronizer drives the core reset straight from the pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the tester holds test_mode high, and crx_reset_sync passes rst_n straight through to the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously into the two flops of crx_reset_sync, which release it on clk"

# Registers that drive a port of their module take the name of the wire that
# crx_top connects to it.
[[crossing]]
scheme = "synchroniser"
from = ["request$*", "acknowledge$*", "core_reset$*"]
reason = "request and acknowledge toggles of the AHB handshake, and the core reset copy sent to hclk, each into a two-flop crx_sync"

[[crossing]]
scheme = "qualified"
from = ["held_address*", "held_write$*", "held_data*", "read_data*", "read_error$*", "capture_read_address*", "u_regs.high_half"]
reason = "held address, direction and data: stable from the request toggle until the acknowledge returns. Read data and refusal flag: loaded with the acknowledge toggle and held, with no reset, until the next request toggle, so a core reset does not move them before hclk takes them. Each is sampled only once the synchronized toggle has arrived. Synthesis names some held address bits after the wires they drive (capture_read_address, the capture buffer read address, and u_regs.high_half, address bit 0)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave with no burst support tells an active transfer by htrans[1] alone, so SEQ and NONSEQ are served alike"
