source flow/setup.tcl

load_stage stitch

# Port buffers, slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup

global_connect
save_stage repair
