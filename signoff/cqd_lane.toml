include = "signoff/cqd_lane.limits.toml"
design = "designs/cqd_lane.json"

[files]
synth = "build/synth/cqd_lane/netlist.v"
def = "build/cqd_lane/final.def"
gds = "build/cqd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqd_lane/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cqd_lane/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqd_lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched in the layout, so the RTL ties scan_out low"


# Port budgets, derived in Port budgets
[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
[[timing.port]]
name = ["alloc_enq_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.78]
[[timing.port]]
name = ["alloc_grant_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]
[[timing.port]]
name = ["rec_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]
[[timing.port]]
name = ["occ_*", "ret_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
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
output_ns = [0.0, 0.6]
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
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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
