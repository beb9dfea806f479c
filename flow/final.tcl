set corners {slow fast}
source flow/setup.tcl

load_stage eco

# Fill
# Every gap in the rows takes a filler or decap cell, and the taps stay.
# Fillers come in both thresholds, so that each gap matches the implant
# of the cells beside it.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Final views
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# Routed timing at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
