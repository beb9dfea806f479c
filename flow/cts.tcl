set corners {slow fast}
source flow/setup.tcl

load_stage place
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, and hold repair would pay for the gap. Their
# clock pins are taken off here and put on a leaf of the register tree
# once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# Tree
set tree_cells {}
foreach size {2 4 6f 8 12 16f} {
  lappend tree_cells BUFx${size}_ASAP7_75t_L
}
# The constraints' limit is tightened for the tree alone. They are read
# again once the tree stands.
set_max_transition -clock_path $clock_tree_slew [all_clocks]
clock_tree_synthesis -buf_list $tree_cells -max_skew 30 -max_slew 60

# SRAM clock pins onto the tree
# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pins, fed from the same net, so that it is clocked with the
# registers around it. Only buffers are crossed on the way down, so the
# leaf is never behind a clock gate that the SRAM was not behind.
proc tree_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    } elseif {[string match SDF* $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A macro's two clock pins load about 50 fF. A copy of the leaf buffer
# beside it (BUFx4 to BUFx8) drove that at 87 to 160 ps at the slow
# corner, and BUFx12f drives it at about 60 ps.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}
dict for {key pins} $macro_pins {
  lassign $key macro root
  set leaves [tree_leaves $root]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest NULL
  set best_distance inf
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set nearest $driver
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    foreach iterm $pins {
      $iterm connect $root
    }
    puts "[$macro getName] on [$root getName], which has no tree"
    continue
  }
  set name "clkbuf_[string map {. _} [$macro getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  # The net must not share the buffer's name: netlist readers refuse a
  # cell and a wire of one name.
  set net [odb::dbNet_create $block "clk_[string map {. _} [$macro getName]]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s, beside %s" [$macro getName] $name [$nearest getName]]
}
detailed_placement

# Constraints again, with port budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins, each on a branch of its own
if {[llength $blocks] > 0} {
  source flow/partition_clocks.tcl
  build_branches
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Setup and hold at both corners
# The SRAM inputs need about 50 ps of hold, which takes a few buffers on
# each of their pins. Hold keeps a little margin over 0 for the routed
# wires and for the flat timing of the top (tree_hold_margin, 8 ps unless
# the level's file sets it).
repair_timing -setup -setup_margin 10
repair_hold $tree_hold_margin
detailed_placement
check_placement

global_connect
save_stage cts

report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
