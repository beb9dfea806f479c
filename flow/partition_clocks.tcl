# Partition clock branches
# The tree builder counts a partition's pin as a sink with a fixed
# insertion delay, which left the lanes' registers about 40 ps behind the
# top's at the fast corner, and pins that share a leaf net move with
# wherever the router puts that net's other sinks. So each partition clock
# pin gets a branch of its own: a buffer beside the pin, fed from the net
# on the pin's own path up the tree that brings the pin's arrival, plus the
# mean latency inside the partition, nearest the mean arrival at the top's
# registers, at the worse of the two corners. Nets off that path were tried
# and lie too far from the pin for placement estimates to hold once routed.
# A net high enough up the tree for the lanes at the die's corners runs
# far from their pins, and fed straight it left the buffer's input slower
# than the tree's slew, so a branch may take a repeater midway. The top's
# own registers are clocked one stage below the nets that branches tap.
# The clock tree stage makes the choice on placement estimates, and the
# global route stage reports the gaps on its routes.

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets from a leaf up to the clock port, through the tree's buffers
proc path_up {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
}

proc branch_targets {inst clock} {
  set master [[$inst getMaster] getName]
  set targets {}
  foreach scene {fast slow} {
    set source [open $::env(BUILD_DIR)/$master/${master}_$scene.latency]
    set latency [dict get [read $source] $clock]
    close $source
    dict set targets $scene [expr {[mean_clock_arrival $clock $scene] - $latency}]
  }
  return $targets
}

proc branch_gaps {pin targets} {
  lmap scene {fast slow} {
    expr {[pin_arrival $pin $scene] - [dict get $targets $scene]}
  }
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# A branch is its buffer beside the pin and, where the wire from the
# source is too long for one stage, a repeater between the two. The source
# net drives the first of them. Where the branch was fed from a leaf of
# the tree that held only the pin, the leaf's buffer is left with nothing
# to drive, and such buffers are taken out.
proc driver_location {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  $driver getLocation
}

proc repeated {branch} {
  set repeater [dict get $branch repeater]
  expr {$repeater ne "NULL"
        && [[[dict get $branch buffer] findITerm A] getNet] eq [[$repeater findITerm Y] getNet]}
}

# Connects the branch to a source, straight or through its repeater, which
# is placed midway between the source's driver and the buffer.
proc connect_branch {branch source through_repeater} {
  set input [[dict get $branch buffer] findITerm A]
  set repeater [dict get $branch repeater]
  $input disconnect
  if {$repeater ne "NULL"} {
    [$repeater findITerm A] disconnect
  }
  if {$through_repeater} {
    lassign [driver_location $source] source_x source_y
    lassign [[dict get $branch buffer] getLocation] x y
    $repeater setLocation [expr {($source_x + $x) / 2}] [expr {($source_y + $y) / 2}]
    [$repeater findITerm A] connect $source
    $input connect [[$repeater findITerm Y] getNet]
  } else {
    $input connect $source
  }
}

proc sharp_input {inst} {
  set pin [get_pins [$inst getName]/A]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::clock_tree_slew}
}

proc sharp_branch {branch through_repeater} {
  set sharp [sharp_input [dict get $branch buffer]]
  if {$through_repeater} {
    set sharp [expr {$sharp && [sharp_input [dict get $branch repeater]]}]
  }
  return $sharp
}

# Tries each candidate source, straight and through the repeater (where
# the source has a driver to stand it against), and keeps the best. The estimate argument is the
# command that brings the parasitics up to date after a change. A branch
# whose stages' inputs are all within the tree's slew beats any that is
# not; among equals the smaller gap wins.
proc pick_source {branch estimate} {
  set pin [dict get $branch pin]
  set targets [dict get $branch targets]
  set options {}
  foreach candidate [dict get $branch candidates] {
    foreach way {0 1} {
      if {!$way || [driver_of $candidate] ne "NULL"} {
        lappend options [list $candidate $way]
      }
    }
  }
  set best {}
  set best_gaps {}
  set best_sharp 0
  foreach option $options {
    {*}$estimate [list connect_branch $branch {*}$option]
    set gaps [branch_gaps $pin $targets]
    set sharp [sharp_branch $branch [lindex $option 1]]
    lassign $option candidate way
    puts [format "  %-18s %-24s %-9s fast %6.1f slow %6.1f  %s" $pin [$candidate getName] \
      [expr {$way ? "repeated" : "straight"}] {*}$gaps [expr {$sharp ? "sharp" : "slow edge"}]]
    if {$best eq "" || $sharp > $best_sharp
        || ($sharp == $best_sharp && [worst_gap $gaps] < [worst_gap $best_gaps])} {
      set best $option
      set best_gaps $gaps
      set best_sharp $sharp
    }
  }
  {*}$estimate [list connect_branch $branch {*}$best]
  lassign $best source way
  list [expr {$way ? "[$source getName] +repeater" : [$source getName]}] $best_gaps
}

proc placement_estimate {args} {
  foreach step $args {
    {*}$step
  }
  estimate_parasitics -placement
}

proc routing_estimate {args} {
  global_route -start_incremental
  foreach step $args {
    {*}$step
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc report_branches {title branches} {
  puts $title
  puts [format "%-18s %-36s %8s %8s" pin source fast slow]
  foreach {pin source gaps} $branches {
    puts [format "%-18s %-36s %8.1f %8.1f" $pin $source {*}$gaps]
  }
}

# Tree buffers whose net reaches nothing, taken out leaf first
proc remove_idle_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc existing_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# The top's registers of a clock are clocked one stage later than the tree
# gives them: a buffer goes in front of every tree buffer that a net that
# partition branches may tap feeds, where that buffer leads to no such
# net. The bank's partition latency (222 ps at the slow corner) nearly
# equals the whole of the top's tree (283 ps), so without the stage its
# branch had to start at the root, where no net reaches its pin within
# the tree's slew.
proc delay_top_registers {clock shared} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::register_delay_cell]
  set count 0
  foreach name [lsort -unique $shared] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getName] in $shared} {
        continue
      }
      set delay [odb::dbInst_create $block $master delay_[$inst getName]]
      set delayed [new_clock_net $block delay_net_[$inst getName]]
      $iterm disconnect
      $iterm connect $delayed
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delayed
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr count
    }
  }
  puts "$clock: stages added in front of the top's registers: $count"
}

# Clock tree stage: a buffer and a repeater for every partition clock pin.
# The choice is made twice: among the tree as built, and again once the
# buffers that the first choice left idle are gone, which lightens the
# nets above them.
proc build_branches {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set all {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    foreach clock {clk reg_clk} {
      set iterm [$inst findITerm $clock]
      set candidates [lmap net [path_up [$iterm getNet]] {$net getName}]
      set name [string map {. _} [$inst getName]]_$clock
      set buffer [odb::dbInst_create $block $master branch_$name]
      set net [new_clock_net $block branch_net_$name]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm Y] connect $net
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set repeater [odb::dbInst_create $block $master repeater_$name]
      [$repeater findITerm Y] connect [new_clock_net $block repeater_net_$name]
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      lappend all [dict create pin "[$inst getName]/$clock" buffer $buffer repeater $repeater \
        names $candidates inst $inst clock $clock]
    }
  }
  delay_top_registers clk [concat {*}[lmap branch $all {
    expr {[dict get $branch clock] eq "clk" ? [dict get $branch names] : {}}
  }]]
  estimate_parasitics -placement
  set all [lmap branch $all {
    dict set branch targets [branch_targets [dict get $branch inst] [dict get $branch clock]]
  }]
  foreach pass {1 2} {
    set branches {}
    foreach branch $all {
      dict set branch candidates [existing_nets [dict get $branch names]]
      lappend branches [dict get $branch pin] {*}[pick_source $branch placement_estimate]
    }
    report_branches "partition clock branches on placement estimates, pass $pass, gap to the target (ps)" $branches
    if {$pass == 1} {
      puts "idle tree buffers removed: [remove_idle_tree_buffers]"
    }
  }

  # Repeaters that no branch uses are taken out, and so are the tree
  # buffers that the second choice or a removed repeater left idle. Each
  # branch's stages and candidates are kept for the global route stage.
  set repeaters 0
  set kept {}
  foreach branch $all {
    set repeater [dict get $branch repeater]
    if {[repeated $branch]} {
      dict set kept [dict get $branch pin] [$repeater getName]
      incr repeaters
    } else {
      set net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
      dict set kept [dict get $branch pin] -
    }
  }
  puts "idle tree buffers removed after the second choice: [remove_idle_tree_buffers]"
  set sources [open $::build/branch_sources.txt w]
  foreach branch $all {
    puts $sources [list [[dict get $branch buffer] getName] [dict get $kept [dict get $branch pin]] \
      {*}[lmap net [existing_nets [dict get $branch names]] {$net getName}]]
  }
  close $sources
  puts "partition clock branches: [llength $all], through a repeater: $repeaters"
  estimate_parasitics -placement
}

# Global route stage: each branch's gap on the global routes, for the
# record. The choice stays the clock tree stage's: global route estimates
# read the top's deep tree 10% slower than extraction does and its short
# branches less so, and choices made on them came out 5 to 27 ps later in
# flat timing, and those on placement estimates 4 to 17 ps, about 5 ps of
# which was the latency files' own error.
proc report_branch_gaps {} {
  set block [ord::get_db_block]
  set file [open $::build/branch_sources.txt]
  set saved [split [string trim [read $file]] \n]
  close $file
  set branches {}
  foreach entry $saved {
    set buffer [$block findInst [lindex $entry 0]]
    set repeater [expr {[lindex $entry 1] eq "-" ? "NULL" : [$block findInst [lindex $entry 1]]}]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set inst [$iterm getInst]
        set clock [[$iterm getMTerm] getName]
      }
    }
    set head [expr {$repeater eq "NULL" ? $buffer : $repeater}]
    set source [[$head findITerm A] getNet]
    set label [expr {$repeater eq "NULL" ? [$source getName] : "[$source getName] +repeater"}]
    set pin "[$inst getName]/$clock"
    lappend branches $pin $label [branch_gaps $pin [branch_targets $inst $clock]]
  }
  report_branches "partition clock branches on global routes, gap to the target (ps)" $branches
}
