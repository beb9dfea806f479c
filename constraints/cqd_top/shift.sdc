# Block top in scan shift

# Both clocks run at 100 MHz from the tester, and the crossings carry nothing
# in shift. The scan pins of each chain are timed against the chain's own
# clock, and scan_en against both clocks, as it reaches the flops of both.
set clk_period 10000
set reg_clk_period 10000
set crossing_bound 10000
set held_ports {scan_en 1}
source [file join [file dirname [info script]] common.sdc]

# every pin at 2.0 ns
input_budget $clk_edge 2000 [get_ports {cpl*_valid cpl*_flow cpl*_data rw*_ready db_valid db_ring db_index}]
input_budget $clk_edge 2000 [get_ports {mbist_mode scan_en}]
input_budget $clk_edge 2000 [chain_ports scan_in $clk_chains]
output_budget $clk_edge 2000 [get_ports {cpl*_ready rw*_valid rw*_addr rw*_data}]
output_budget $clk_edge 2000 [chain_ports scan_out $clk_chains]
input_budget $reg_clk_edge 2000 [get_ports {rr_in_valid rr_in_write rr_in_error rr_in_addr rr_in_data}]
output_budget $reg_clk_edge 2000 [get_ports {rr_out_valid rr_out_write rr_out_error rr_out_addr rr_out_data}]
input_budget $reg_clk_edge 2000 [chain_ports scan_in $reg_clk_chains]
output_budget $reg_clk_edge 2000 [chain_ports scan_out $reg_clk_chains]
set_input_delay -add_delay -max 2000 {*}$reg_clk_edge [get_ports scan_en]
set_input_delay -add_delay -min 0 {*}$reg_clk_edge [get_ports scan_en]
