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
input_budget $clk_edge 2000 [get_ports {mbist_mode scan_en}]
output_budget $clk_edge 2000 [get_ports scan_out]
# scan_en is held low here, so no flop takes its scan input and scan_in is
# bounded as an asynchronous input. A false path would also remove the bound
# on its paths into the reg_clk chains of the partitions.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
# scan_out carries nothing while scan_en is low.
set_false_path -to [get_ports scan_out]
