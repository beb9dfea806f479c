set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage eq "final"} {
  set corners {slow fast}
}
source flow/setup.tcl

read_db $build/$stage.odb
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_mode_constraints
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set conditions "slow and fast corners, extracted wires"
} else {
  read_mode_constraints
  estimate_parasitics -placement
  set conditions "slow corner, placed wires estimated"
}

file mkdir $build/reports
set report $build/reports/${stage}_$mode.rpt
set block [ord::get_db_block]

# Area and utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Supply pins left open
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set summary [open $report w]
puts $summary "level $level, mode $mode, $conditions"
puts $summary [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f %% of the core less macros" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "scan flops %d, SLVT cells %.1f %%" $flops [expr {100.0 * $fast_cells / max($cells, 1)}]]
puts $summary "supply pins left open: $open_supplies"
close $summary

report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
if {[llength $corners] > 1} {
  set summary [open $report a]
  report_corners $summary
  close $summary
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
if {[llength $corners] > 1} {
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
check_placement -verbose >> $report
