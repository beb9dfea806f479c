source flow/setup.tcl

# Timing view of the placed partition, one corner a session
# The view is written from the DEF with ideal clocks. Before the tree,
# a model that follows the unbuffered clock nets behind the clock gates
# puts up to 400 ps on the outputs of gated registers, which the top
# would then have to repair.
read_def $build/place.def
set mode_sdc $build/abstract_sdc/[file tail $mode_sdc]
read_mode_constraints
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
