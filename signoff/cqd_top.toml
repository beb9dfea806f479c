include = "signoff/cqd_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cqd_top/netlist.v"
def = "build/cqd_top/final.def"
gds = "build/cqd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqd_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cqd_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqd_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched in the layout, so the RTL ties scan_out low"

[[macro]]
name = "cqd_lane"
lef = "build/cqd_lane/cqd_lane.lef"
gds = "build/cqd_lane/final.gds"
lib = { slow = "build/cqd_lane/cqd_lane_slow.lib", fast = "build/cqd_lane/cqd_lane_fast.lib", typical = "build/cqd_lane/cqd_lane_typical.lib" }

[[macro]]
name = "cqd_bank"
lef = "build/cqd_bank/cqd_bank.lef"
gds = "build/cqd_bank/final.gds"
lib = { slow = "build/cqd_bank/cqd_bank_slow.lib", fast = "build/cqd_bank/cqd_bank_fast.lib", typical = "build/cqd_bank/cqd_bank_typical.lib" }

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["rw0_addr[0]", "rw0_addr[1]", "rw0_addr[2]", "rw0_addr[3]",
         "rw1_addr[0]", "rw1_addr[1]", "rw1_addr[2]", "rw1_addr[3]",
         "rw2_addr[0]", "rw2_addr[1]", "rw2_addr[2]", "rw2_addr[3]",
         "rw3_addr[0]", "rw3_addr[1]", "rw3_addr[2]", "rw3_addr[3]"]
reason = "the low four bits of every ring write address are tied to zero, since host addresses are multiples of 16"

[[allow]]
what = "unread_input"
names = ["rr_in_error"]
reason = "the error bit of a register request has no meaning and is ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_root.u_node.req_toggle", "u_root_regs.u_bridge.ack_toggle"]
reason = "request and answer toggles of the root's register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_node.req_write", "u_ring_root.u_node.req_addr", "u_ring_root.u_node.req_wdata"]
to = ["u_root_regs.u_bridge.acc_write", "u_root_regs.u_bridge.acc_addr", "u_root_regs.u_bridge.acc_wdata"]
reason = "the request word is held until its toggle has passed the synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_root_regs.u_bridge.ack_error", "u_root_regs.u_bridge.ack_rdata"]
to = ["u_ring_root.u_node.rr_out_error", "u_ring_root.u_node.rr_out_data"]
reason = "the answer word is held until its toggle has passed the synchronizer into reg_clk"

# reset pins
# Function and memory test are listed apart, since a test mode may route a
# reset around its synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronizers of its clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["mbist"]
reason = "in memory test the reset pins reach the same synchronizers as in function"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_bank.scan_in"]
modes = ["func", "mbist"]
reason = "scan_en is held low, so the partitions never select their chain inputs"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "only chain ends reach scan_out, which carries nothing while scan_en is held low"

[[crossing]]
scheme = "static"
from = ["mbist_mode", "scan_en"]
reason = "mode pins, set while the core is in reset and held through the mode"
