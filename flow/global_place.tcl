source flow/setup.tcl

load_stage scan

global_placement -timing_driven -density $place_density

save_stage global_place
