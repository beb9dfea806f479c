# Bank partition (cqd_bank): four bank slices
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Partition outline at 52% starting utilization of the RTL with whole-word
# producer forwarding: 9,866 um2 of cells and 5,056 um2 of macros on a height
# of 224.64 um give 106.97 x 224.64 um (24,031 um2)
[[goal]]
figure = "die_area_um2"
max = 24050
