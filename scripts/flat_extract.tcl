# Parasitics of the top's own wires, extracted as for the partitions' timing views

source flow/setup.tcl

read_def $build/final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
