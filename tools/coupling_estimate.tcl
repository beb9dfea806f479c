# The router's estimate of a final layout's slack with coupling, one level

set corners {slow fast}
source flow/setup.tcl
read_db $build/final.odb
source $::env(LAYOUT_SETTINGS)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# As sign-off times it
set_signoff_aim -off
puts "without coupling"
report_corners

# Late edges that switching neighbours slow down, by the nets' timing
# windows, and early edges that they hasten
set_signoff_aim -placed -coupling 2
puts "with coupling"
report_corners
foreach scene {slow fast} {
  foreach {check label} {max setup min hold} {
    puts "$scene corner, $label with coupling"
    report_checks -path_delay $check -scene $scene -group_path_count 5 -format end -digits 1
  }
}
