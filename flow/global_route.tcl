set corners {slow fast}
source flow/setup.tcl

load_stage cts
file mkdir $build/reports

# Routing resources
# A quarter of each layer is kept back for the detailed router, as in the
# platform's own setting.
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
if {$route_tree_repair && [llength [info procs even_clock_trees]] > 0} {
  even_clock_trees $clock_tree_slew
  estimate_parasitics -global_routing
}
if {[llength $blocks] > 0} {
  source flow/partition_clocks.tcl
  report_branch_gaps
}
puts "before repair"
report_corners

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 4

# A hold buffer can end up driving a whole SRAM mask bus, so slew and load
# are repaired once more behind it.
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "after repair"
report_corners
check_placement
global_connect
write_guides $build/route.guide
save_stage global_route

# Reports
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast -digits 1
report_design_area
