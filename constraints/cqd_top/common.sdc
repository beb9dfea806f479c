# Block top: clocks, variation, drivers, resets and crossings of every mode

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# clock transitions
# The specification's limit for the slow corner. It binds the faster
# corners as well, where every pin has more room.
set_max_transition -clock_path 80 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The partitions' macros are seen only when the block is timed flat. They have
# a typical view only, so they get twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeram_256x64}]
if {[llength $typical_only] > 0} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
    set_timing_derate -late -cell_check 1.10 $typical_only
}

# mode pins
# Each mode is defined by the values at which it holds these pins.
foreach {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {rw*_valid rw*_addr rw*_data rw*_ready db_valid db_ring db_index}]

# rst_n and reg_rst_n are asynchronous at the pins and reach only the first
# stages of their synchronizers, so they are bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The two clocks are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held until one has, so only skew is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold means nothing between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# memory test mode copies
# The copies of the synchronized mbist_mode reach every SRAM mux across the
# die. They change only while rst_n holds the functional logic and the
# collars in reset, at least two cycles before these leave it: mbist_mode
# must be stable for two clk cycles before rst_n rises, and both pass
# synchronizers of equal depth. The testbench asserts the rule on mbist_mode.
set_multicycle_path 2 -setup -from [get_cells {u_reset.test_mode*}]
set_multicycle_path 1 -hold -from [get_cells {u_reset.test_mode*}]

# port budgets
# Budgets count from the registers' mean clock arrival, so the clock tree's
# depth falls on neither side of a port. Hold is checked against 0.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

proc input_budget {edge delay ports} {
    set_input_delay -max $delay {*}$edge $ports
    set_input_delay -min 0 {*}$edge $ports
}

proc output_budget {edge delay ports} {
    set_output_delay -max $delay {*}$edge $ports
    set_output_delay -min 0 {*}$edge $ports
}

# scan chains by clock
# The last chain of each lane, of the bank and of the top holds its ring
# node's flops, on reg_clk.
set scan_chain_count 108
set reg_clk_chains {13 27 41 55 103 107}
set clk_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $reg_clk_chains} {
        lappend clk_chains $chain
    }
}

proc chain_ports {name chains} {
    get_ports [lmap chain $chains {format {%s[%d]} $name $chain}]
}
