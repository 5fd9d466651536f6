# Drivers and loads at the ports, taken by the plan since the statement of work gives none.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no data in func; shift gives the tester 3 ns of the 10 ns cycle on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The AXI4-Lite slave answers OKAY to every access and its registers hold no field above bit 19,
# so these ports are tied or go unread, as the interface specification says.
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[3]",
         "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]",
         "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "addresses are of 32-bit words, so bits 1 and 0 select nothing, and no register has a field above bit 19"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan and the first placement; functional mode holds scan_en low"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers and the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and enter only their own domain's two-stage synchroniser"

# Flat timing across the chip reads hold inside a block up to 6 ps worse than the block alone,
# so the block keeps that much at the fast corner in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006
