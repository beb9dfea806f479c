# Bank port budgets in function and memory test, read by both modes

# records from the crossbar registers beside each slice
input_budget $clk_edge 250 [get_ports {rec_valid rec_lane rec_index rec_entry rec_data}]
output_budget $clk_edge 600 [get_ports alloc_credit]

# ring writes and doorbells at the east pins
output_budget $clk_edge 550 [get_ports {rw_valid rw_addr rw_data}]
input_budget $clk_edge 550 [get_ports {rw_ready db_valid db_ring db_index}]

# occupancy and retires to the repeaters
output_budget $clk_edge 600 [get_ports {occ_valid occ_index occ_level ret_valid ret_lane ret_entry}]

# memory test
input_budget $clk_edge 400 [get_ports {mbist_valid mbist_write mbist_addr mbist_invert mbist_clear}]
output_budget $clk_edge 600 [get_ports mbist_fail]

# resets
input_budget $clk_edge 300 [get_ports {rst_n mbist_rst_n reg_core_rst_n}]
input_budget $reg_clk_edge 2500 [get_ports reg_rst_n]

# register ring
input_budget $reg_clk_edge 2500 [get_ports {rr_in_valid rr_in_write rr_in_error rr_in_addr rr_in_data}]
output_budget $reg_clk_edge 2500 [get_ports {rr_out_valid rr_out_write rr_out_error rr_out_addr rr_out_data}]

# test pins
# The scan pins are timed in function too, at half the period, which holds
# for any place that the chains take.
input_budget $clk_edge 500 [get_ports {mbist_mode scan_en}]
input_budget $clk_edge 500 [chain_ports scan_in $clk_chains]
output_budget $clk_edge 500 [chain_ports scan_out $clk_chains]
input_budget $reg_clk_edge 500 [chain_ports scan_in $reg_clk_chains]
output_budget $reg_clk_edge 500 [chain_ports scan_out $reg_clk_chains]
