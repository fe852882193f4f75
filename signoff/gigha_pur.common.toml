[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL has the scan ports with scan_out tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous to both clocks and enters through the reset synchronizer"

# With scan_en timed in the shift mode, the functional inputs there carry no budget and are bounded to one period.
[[crossing]]
scheme = "other"
from = ["hresetn", "s_valid", "s_data", "ahb_hsel", "ahb_haddr", "ahb_htrans[1]", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"]
modes = ["shift"]
reason = "in the shift mode the functional inputs carry no budget and are bounded to one 10 ns period; the tester holds them while the chains shift and during capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.acknowledge", "u_cdc_bridge.busy", "u_reset_sync.rst"]
reason = "levels of the four-phase handshake and the core reset, each through a two-flop synchronizer of its destination clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_write", "u_cdc_bridge.held_addr", "u_cdc_bridge.held_wdata"]
reason = "payload held in the hclk domain from the request's rise until the acknowledge, copied by the core only when it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_rdata"]
reason = "read data held in the clk domain while the acknowledge is high, loaded into HRDATA only when the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ, which a slave of single 32-bit transfers treats alike"
