set corners {slow fast}
source flow/setup.tcl

load_stage route
read_guides $build/route.guide

# Hold repair on extracted wires
# Global routes underestimate the short scan hops between clock-gate
# branches, and a few of them miss hold by a picosecond once routed. The
# new buffers are placed in the gaps of the rows and only their nets are
# routed again. The 6 ps margin is for the top, where a partition's hold
# reads a few picoseconds worse when timed flat.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "before repair"
report_corners

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
repair_hold 6

# Cells that were added or moved have their nets' wires taken off.
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
# and so have the nets that a delay cell left behind a port buffer.
lappend touched {*}$rewired_nets
set touched [lsort -unique $touched]
puts "hold buffers: [expr {[llength [$block getInsts]] - [dict size $before]}], nets routed again: [llength $touched]"
# Only the new buffers may move: every other cell keeps its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -skip_antennas -verbose 1

check_placement
global_connect
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "after repair"
report_corners
