# Bank partition: clocks, variation, drivers and crossings of every mode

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

# The index and configuration macros have a typical view only, so they get
# twice the derate.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# mode pins
# Each mode is defined by the values at which it holds these pins.
foreach {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]
# The ring writes and doorbells run to the block's east pins.
set_load 10 [get_ports {rw_valid rw_addr rw_data rw_ready db_valid db_ring db_index}]

# The two clocks are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held until one has, so only skew is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold means nothing between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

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
# The ring node's flops form the last chain, on reg_clk.
set scan_chain_count 48
set reg_clk_chains {47}
set clk_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $reg_clk_chains} {
        lappend clk_chains $chain
    }
}

proc chain_ports {name chains} {
    get_ports [lmap chain $chains {format {%s[%d]} $name $chain}]
}
