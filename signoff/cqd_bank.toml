include = "signoff/cqd_bank.limits.toml"
design = "designs/cqd_bank.json"

[files]
synth = "build/synth/cqd_bank/netlist.v"
def = "build/cqd_bank/final.def"
gds = "build/cqd_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqd_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cqd_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqd_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched in the layout, so the RTL ties scan_out low"


# Port budgets, derived in Port budgets
[[timing.port]]
name = ["rec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]
[[timing.port]]
name = ["alloc_credit", "occ_*", "ret_*", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.6]
[[timing.port]]
name = ["rw_*", "db_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff = 10.0
[[timing.port]]
name = ["rst_n", "mbist_rst_n", "reg_core_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
[[timing.port]]
name = ["mbist_mode", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
[[timing.port]]
name = ["mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
[[timing.port]]
name = ["rr_*", "reg_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
[[timing.port]]
name = ["rw_*", "db_*"]
load_ff = 10.0
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# constant ports
[[allow]]
what = "constant_output"
names = ["rw_addr[0]", "rw_addr[1]", "rw_addr[2]", "rw_addr[3]",
         "rw_addr[48]", "rw_addr[49]", "rw_addr[50]", "rw_addr[51]",
         "rw_addr[96]", "rw_addr[97]", "rw_addr[98]", "rw_addr[99]",
         "rw_addr[144]", "rw_addr[145]", "rw_addr[146]", "rw_addr[147]"]
reason = "the low four bits of every ring write address are zero, since host addresses are multiples of 16"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and answer toggles of the register ring bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
to = ["u_ring_bridge.acc_write", "u_ring_bridge.acc_addr", "u_ring_bridge.acc_wdata"]
reason = "the request word is held until its toggle has passed the synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.ack_error", "u_ring_bridge.ack_rdata"]
to = ["u_ring_node.rr_out_error", "u_ring_node.rr_out_data"]
reason = "the answer word is held until its toggle has passed the synchronizer into reg_clk"

[[crossing]]
scheme = "static"
from = ["mbist_mode", "scan_en"]
reason = "mode pins, set while the core is in reset and held through the mode"
