source flow/setup.tcl

# Timing view of the routed partition, one corner a session
# With several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
read_def $build/final.def
set mode_sdc $build/abstract_sdc/[file tail $mode_sdc]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${level}_$corner.spef
read_spef $build/${level}_$corner.spef

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# Mean latency of the registers behind each clock pin, which the top's
# tree balances against its own registers. The top drives each partition
# clock pin from a BUFx12f beside it (its partition clock branch), so the
# latency is read behind that drive. With the ideal edge of the view's
# constraints it came out 5.2 ps short at the slow corner and 2.6 ps at
# the fast one against the flat timing of the top.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set latency [open $build/${level}_$corner.latency w]
foreach clock {clk reg_clk} {
  puts $latency "$clock [mean_clock_arrival $clock]"
}
close $latency
