set corners {slow fast}
source flow/setup.tcl

load_stage route
read_guides $build/route.guide

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "before repair"
report_corners

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# New cells are placed in the gaps of the rows while every other cell
# keeps its place and wires, and only their nets and the given ones are
# routed again.
proc route_new_cells {before extra_nets} {
  set block [ord::get_db_block]
  set touched $extra_nets
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  puts "new cells: [expr {[llength [$block getInsts]] - [dict size $before]}], nets routed again: [llength $touched]"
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
  detailed_route -output_drc $::build/reports/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $::top_layer -skip_antennas -verbose 1
}

# Clock nets whose far loads see an edge slower than clock_split_slew
# Each is listed with its far loads (over 20 um from the driver), their
# centre and the driver's place.
proc slow_clock_nets {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set worst 0
    foreach iterm $loads {
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $::clock_split_slew} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {hypot($x - $driver_x, $y - $driver_y) / $units > 20.0} {
        lappend far [$iterm getName]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
      continue
    }
    lappend found [list [$net getName] $worst $far \
      [expr {double($sum_x) / [llength $far] / $units}] [expr {double($sum_y) / [llength $far] / $units}] \
      [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]]
  }
  return $found
}

# A buffer takes over the far loads of each slow clock net, at their
# centre or halfway from the driver. The new buffers are placed in the gaps
# of the rows and only their nets are routed again.
proc split_clock_nets {nets halfway} {
  set before [cell_names]
  set index 0
  foreach entry $nets {
    lassign $entry name worst far x y driver_x driver_y
    if {$halfway} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    puts [format "clock net %s, %.1f ps: %d far loads behind a buffer at %.2f %.2f" $name $worst [llength $far] $x $y]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $far] -location [list $x $y] \
      -buffer_name clock_split_$index -net_name clock_split_net_$index
    incr index
  }
  global_route -start_incremental
  route_new_cells $before {}
}

if {$routed_repair && [llength [info procs repair_on_routes]] > 0} {
  # Setup, hold and limits are repaired on extracted wires in rounds, each
  # routed and timed again and undone where it loses. Slow clock nets are
  # then split, first at their far loads and then halfway, with a repair
  # after each split. In the bank, hold buffers alone took 5,800 cells
  # here and left setup 30 ps short and clock edges at 150 ps.
  set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
  repair_on_routes 6 $extract_args $route_args
  foreach halfway {0 1} {
    extract_parasitics -for_timing {*}$extract_args
    set slow [slow_clock_nets]
    puts "slow clock nets: [llength $slow]"
    if {[llength $slow] == 0} {
      break
    }
    split_clock_nets $slow $halfway
    extract_parasitics -for_timing {*}$extract_args
    report_corners
    repair_on_routes 6 $extract_args $route_args
  }
} else {
  # Hold repair on extracted wires
  # Global routes underestimate the short scan hops between clock-gate
  # branches, and a few of them miss hold by a picosecond once routed. The
  # 6 ps margin is for the top, where a partition's hold reads a few
  # picoseconds worse when timed flat. The nets that a delay cell left
  # behind a port buffer are routed again too.
  set before [cell_names]
  global_route -start_incremental
  repair_hold 6
  route_new_cells $before $rewired_nets
}

check_placement
global_connect
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "after repair"
report_corners
