source flow/setup.tcl

load_stage global_place

set block [ord::get_db_block]
set max_length 500

# Clock root of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} {
    return $root_of_net($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set root_of_net($net) $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
  }
}

# Scan ports of this level's own chains, by bit
# In the top, the partitions' chains already own most scan_in bits; its
# own are those that reach no cell.
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  if {[llength [$net getITerms]] == 0} {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    lappend ports [list $bit [regsub {^scan_in} [$bterm getName] {}]]
  }
}
set ports [lsort -integer -index 0 $ports]

# Chains per clock
# Every clock gets enough chains to stay within the limit, and the rest go
# one at a time to the clock whose chains are longest.
set chain_count [llength $ports]
set chains_of {}
set used 0
dict for {clock members} $flops {
  set count [expr {int(ceil([llength $members] / double($max_length)))}]
  dict set chains_of $clock $count
  incr used $count
}
dict for {clock members} $flops {
  puts "[llength $members] scan flops on $clock"
}
if {$used > $chain_count} {
  error "$used chains needed for $max_length flops a chain, $chain_count ports"
}
for {} {$used < $chain_count} {incr used} {
  set longest ""
  set length 0
  dict for {clock count} $chains_of {
    set per_chain [expr {[llength [dict get $flops $clock]] / double($count)}]
    if {$per_chain > $length} {
      set longest $clock
      set length $per_chain
    }
  }
  dict incr chains_of $longest
}

# Order by place
# Flops of a clock are cut into upright stripes of equal count. Each chain
# climbs the west half of its stripe and comes down the east half, in
# bands of four rows, so it starts and ends near the scan ports on the
# south edge.
set band [expr {4 * 0.27 * [$block getDbUnitsPerMicron]}]
proc snake {members band rising} {
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    if {!$rising} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set chains {}
dict for {clock members} $flops {
  set count [dict get $chains_of $clock]
  set by_x [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 0] $inst}]]
  set total [llength $by_x]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 $half-1] $band 1] \
      [snake [lrange $members $half end] $band 0]]

    # A chain never ends on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match *sync_first* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain of $clock holds only synchronizer first stages"
    }
    if {$index != $end} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains [list $clock [lindex [centre [lindex $order 0]] 0] $order]
  }
}

# Chains take the ports in order, by clock name and then west to east, so
# the chains of reg_clk always end up on the last ports.
set chains [lsort -index 0 [lsort -integer -index 1 $chains]]

# Stitch
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $output connect $net
  }
  return $net
}

proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unread $input
  }
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set report [open $build/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s  %-10s %-11s %s" chain clock length scan_in scan_out "first flop / last flop"]
set number 0
foreach chain $chains port $ports {
  lassign $chain clock x order
  set suffix [lindex $port 1]
  set scan_in [$block findBTerm scan_in$suffix]
  set scan_out [$block findBTerm scan_out$suffix]

  set previous [$scan_in getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low; the tie and its buffers go once nothing
  # else reads them.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    drop_unread $tied
  }
  $scan_out connect $previous

  puts $report [format "%-5d %-8s %6d  %-10s %-11s %s / %s" $number $clock [llength $order] \
    [$scan_in getName] [$scan_out getName] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  incr number
}
close $report

save_stage stitch
