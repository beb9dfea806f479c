source flow/setup.tcl

load_stage repair

detailed_placement
improve_placement
check_placement
global_connect

write_verilog $build/place.v
save_stage place
