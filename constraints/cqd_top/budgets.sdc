# Block port budgets in function and memory test, read by both modes

# completions on the west edge
input_budget $clk_edge 400 [get_ports {cpl*_valid cpl*_flow cpl*_data}]
output_budget $clk_edge 400 [get_ports cpl*_ready]

# ring writes and doorbells on the east edge
output_budget $clk_edge 500 [get_ports {rw*_valid rw*_addr rw*_data}]
input_budget $clk_edge 500 [get_ports {rw*_ready db_valid db_ring db_index}]

# register ring
input_budget $reg_clk_edge 1600 [get_ports {rr_in_valid rr_in_write rr_in_error rr_in_addr rr_in_data}]
output_budget $reg_clk_edge 1600 [get_ports {rr_out_valid rr_out_write rr_out_error rr_out_addr rr_out_data}]

# test pins on the south edge
input_budget $clk_edge 2000 [get_ports {mbist_mode scan_en scan_in}]
output_budget $clk_edge 2000 [get_ports scan_out]
# scan_en is held low here, so the scan inputs of the flops are never selected.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]
