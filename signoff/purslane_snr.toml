include = "signoff/purslane_snr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/purslane_snr.v"
def = "build/final/purslane_snr.def"
gds = "build/final/purslane_snr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv"]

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
