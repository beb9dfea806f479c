# Bank partition in scan shift

# Both clocks run at 100 MHz from the tester, and the crossings carry nothing
# in shift. The scan pins of each chain are timed against the chain's own
# clock, and scan_en against both clocks, as it reaches the flops of both.
set clk_period 10000
set reg_clk_period 10000
set crossing_bound 10000
set held_ports {scan_en 1}
source [file join [file dirname [info script]] common.sdc]

# Every port takes 6,000 ps. Two facing ports then leave 2,000 ps of wire
# between them, and the partition keeps nearly 4,000 ps inside.
input_budget $clk_edge 6000 [get_ports {rec_valid rec_lane rec_index rec_entry rec_data}]
input_budget $clk_edge 6000 [get_ports {rw_ready db_valid db_ring db_index}]
input_budget $clk_edge 6000 [get_ports {mbist_valid mbist_write mbist_addr mbist_invert mbist_clear mbist_mode}]
input_budget $clk_edge 6000 [get_ports {rst_n mbist_rst_n reg_core_rst_n scan_en}]
input_budget $clk_edge 6000 [chain_ports scan_in $clk_chains]
output_budget $clk_edge 6000 [get_ports {alloc_credit rw_valid rw_addr rw_data}]
output_budget $clk_edge 6000 [get_ports {occ_valid occ_index occ_level ret_valid ret_lane ret_entry}]
output_budget $clk_edge 6000 [get_ports mbist_fail]
output_budget $clk_edge 6000 [chain_ports scan_out $clk_chains]
input_budget $reg_clk_edge 6000 [get_ports {reg_rst_n rr_in_valid rr_in_write rr_in_error rr_in_addr rr_in_data}]
output_budget $reg_clk_edge 6000 [get_ports {rr_out_valid rr_out_write rr_out_error rr_out_addr rr_out_data}]
input_budget $reg_clk_edge 6000 [chain_ports scan_in $reg_clk_chains]
output_budget $reg_clk_edge 6000 [chain_ports scan_out $reg_clk_chains]
set_input_delay -add_delay -max 6000 {*}$reg_clk_edge [get_ports scan_en]
set_input_delay -add_delay -min 0 {*}$reg_clk_edge [get_ports scan_en]
