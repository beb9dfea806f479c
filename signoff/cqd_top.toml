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
