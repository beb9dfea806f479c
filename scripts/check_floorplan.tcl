# Floorplan and scan targets of one placed level (LEVEL=cqd_lane, cqd_bank or cqd_top)

source scripts/level_targets.tcl
set settings_file [env_or SETTINGS flow/$level.tcl]
set chains_file [env_or SCAN_CHAINS $build/$level/scan_chains.txt]
set def_file [env_or DEF $build/$level/place.def]

# Targets of the specification
# Repair and timing-driven placement buffer and upsize after the floorplan
# has sized the core at the starting utilization. We let them add a tenth
# to the cell area. Past that the partition should be made wider, not
# fuller, because the router needs the room.
set repair_share 0.10
set halo_minimum 2.0
set layer_limit [dict get {cqd_lane M6 cqd_bank M6 cqd_top M7} $level]
set supply_layer_limit [dict get {cqd_lane M6 cqd_bank M6 cqd_top M9} $level]
set chain_limit 500

# Results
source scripts/check_verdicts.tcl

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown layer $name"
  }
  return $number
}

# Flow settings
set settings [interp create]
check "settings" {
  if {![file readable $settings_file]} {
    error "$settings_file is missing"
  }
  $settings eval [list source $settings_file]
  verdict "settings" 1 "read from $settings_file"
}

proc setting {name} {
  $::settings eval [list set $name]
}

if {$partition} {
  check "utilization setting" {
    set value [setting utilization]
    verdict "utilization setting" [expr {$value <= $start_utilization}] \
      "$value, the specification's start is $start_utilization"
  }
}

check "halo setting" {
  set value [setting macro_halo]
  verdict "halo setting" [expr {$value >= $halo_minimum}] "$value um, at least $halo_minimum um"
}

check "top layer setting" {
  set value [setting top_layer]
  verdict "top layer setting" [expr {$value eq $layer_limit}] "$value, $layer_limit wanted"
}

# The layer ranges of every stage come from flow/setup.tcl with the
# level's top_layer put in.
check "routing layers in the flow" {
  set file [open flow/setup.tcl]
  set text [read $file]
  close $file
  set lines [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text]
  if {[llength $lines] == 0} {
    error "no set_routing_layers in flow/setup.tcl"
  }
  set top [setting top_layer]
  set highest 0
  foreach line $lines {
    set line [string map [list {$::top_layer} $top {$top_layer} $top] $line]
    foreach {range low high} [regexp -all -inline {M(\d+)-M(\d+)} $line] {
      set highest [expr {max($highest, $high)}]
    }
  }
  verdict "routing layers in the flow" [expr {$highest > 0 && $highest <= [layer_number $layer_limit]}] \
    "signal and clock up to M$highest, at most $layer_limit"
}

if {!$partition} {
  check "channel setting" {
    set value [setting channel]
    verdict "channel setting" [expr {$value <= $channel_limit}] "$value um, at most $channel_limit um"
  }
}

# Placed design
# Without settings (a failed check above) no block abstract is read.
if {[catch {setting blocks} blocks]} {
  set blocks {}
}
read_level $def_file $blocks "placed design"

set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization
# Counted as the floorplan sizes the core: cell area over the core less
# macros, without well taps.
if {$partition} {
  check "placed utilization" {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![string match *WELLTAP* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    lassign $core left bottom right top
    set core_area [expr {($right - $left) * ($top - $bottom)}]
    set utilization [expr {$cell_area / ($core_area - $macro_area)}]
    set bound [expr {$start_utilization * (1 + $repair_share)}]
    verdict "placed utilization" [expr {$utilization <= $bound}] [format \
      "%.1f %%, at most %.1f %% (start %.0f %% and a tenth for repair)" \
      [expr {100 * $utilization}] [expr {100 * $bound}] [expr {100 * $start_utilization}]]
  }
}

# Macro keep-outs
# A cell is inside the halo when it is closer than the halo in both
# directions. The distance of a cell is the larger of its two gaps.
check "keep-out" {
  set halo [setting macro_halo]
  set dbu [$block getDbUnitsPerMicron]
  set halo_dbu [expr {round($halo * $dbu)}]
  set inside 0
  set closest Inf
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set box [$cell getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach box $boxes {
      lassign $box left bottom right top
      set distance [expr {max($left - $x1, $x0 - $right, $bottom - $y1, $y0 - $top, 0)}]
      if {$distance < $closest} {
        set closest $distance
      }
      if {$distance < $halo_dbu} {
        incr inside
      }
    }
  }
  verdict "keep-out" [expr {[llength $macros] > 0 && $inside == 0}] [format \
    "%d cells inside the %.1f um halo of %d macros, closest %.3f um" $inside $halo [llength $macros] \
    [expr {$closest / double($dbu)}]]
}

# Pin sides
# Each rule gives a port pattern, its edge and, where the plan ties it to a
# slice or a lane, the span along that edge. The first rule that matches
# a port applies. Supply pins cover the grid and are left out.
proc edge_of {bterm} {
  global die
  set box [box_um [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $die left bottom right top
  set edges {}
  if {abs($x0 - $left) < 0.001} {
    lappend edges west
  }
  if {abs($x1 - $right) < 0.001} {
    lappend edges east
  }
  if {abs($y0 - $bottom) < 0.001} {
    lappend edges south
  }
  if {abs($y1 - $top) < 0.001} {
    lappend edges north
  }
  return $edges
}

proc bits_of_slice {port slice} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      incr width
    }
  }
  set share [expr {$width / 4}]
  set names {}
  for {set bit [expr {$slice * $share}]} {$bit < ($slice + 1) * $share} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

check "pin sides" {
  lassign $core core_left core_bottom core_right core_top
  set middle [expr {($core_bottom + $core_top) / 2}]
  set rules {}
  switch $level {
    cqd_lane {
      lappend rules {cpl_* west} {rr_in_* north} {rr_out_* south} {scan_* south} {* east}
    }
    cqd_bank {
      set pitch [setting slice_pitch]
      set height [setting slice_height]
      for {set slice 0} {$slice < 4} {incr slice} {
        set high [expr {$core_top - $slice * $pitch}]
        set span [list [expr {max($high - $height, $core_bottom)}] $high]
        foreach port {rec_valid rec_lane rec_index rec_entry rec_data alloc_credit \
            occ_valid occ_index occ_level ret_valid ret_lane ret_entry} {
          foreach name [bits_of_slice $port $slice] {
            lappend rules [list $name west $span]
          }
        }
        foreach port {rw_valid rw_addr rw_data rw_ready} {
          foreach name [bits_of_slice $port $slice] {
            lappend rules [list $name east $span]
          }
        }
      }
      lappend rules [list db_* east [list [expr {$middle - 8}] [expr {$middle + 8}]]]
      lappend rules {rec_* west} {alloc_* west} {occ_* west} {ret_* west} {rw_* east}
      # The partition fills the die's height, so the ring and scan face the
      # column, in the channels between slices.
      lappend rules {rr_in_* west} {scan_* west} {rr_out_* west}
      lappend rules [list * west [list [expr {$middle - 12}] [expr {$middle + 12}]]]
    }
    cqd_top {
      foreach lane $macros {
        if {[regexp {^u_lane(\d)$} [$lane getName] -> index]} {
          lassign [box_um [$lane getBBox]] x0 y0 x1 y1
          lappend rules [list cpl${index}_* west [list $y0 $y1]] [list rw${index}_* east [list $y0 $y1]]
        }
      }
      lappend rules [list db_* east [list [expr {$middle - 8}] [expr {$middle + 8}]]]
      set column_left 0
      set column_right Inf
      foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        if {[string match u_lane* [$macro getName]]} {
          set column_left [expr {max($column_left, $x1)}]
        } else {
          set column_right [expr {min($column_right, $x0)}]
        }
      }
      set column [list $column_left $column_right]
      foreach pattern {rr_* clk reg_clk rst_n reg_rst_n} {
        lappend rules [list $pattern north $column]
      }
      lappend rules [list * south $column]
    }
  }
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr counted
    foreach rule $rules {
      lassign $rule pattern side span
      if {[string match $pattern $name]} {
        break
      }
    }
    set edges [edge_of $bterm]
    set good [expr {$side in $edges}]
    if {$good && $span ne ""} {
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      lassign $span low high
      if {$side in {north south}} {
        set centre [expr {($x0 + $x1) / 2}]
      } else {
        set centre [expr {($y0 + $y1) / 2}]
      }
      set good [expr {$centre >= $low - 0.001 && $centre <= $high + 0.001}]
    }
    if {!$good} {
      lappend wrong "$name on [join $edges /] for $side $span"
    }
  }
  verdict "pin sides" [expr {$counted > 0 && [llength $wrong] == 0}] \
    "[expr {$counted - [llength $wrong]}] of $counted signal pins on their planned edge[expr {[llength $wrong] ? ", first wrong: [lindex $wrong 0]" : ""}]"
}

# Top pins that lead straight into a partition stand in line with the
# partition pin that they face.
if {!$partition} {
  check "facing pins" {
    set facing 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^(cpl|rw|db_)} [$bterm getName]]} {
        continue
      }
      set pins {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend pins $iterm
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      incr facing
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      lassign [box_um [[lindex $pins 0] getBBox]] p0 q0 p1 q1
      set offset [expr {abs(($y0 + $y1) / 2 - ($q0 + $q1) / 2)}]
      if {[llength $pins] > 1 || $offset > 0.001} {
        lappend wrong [format "%s %.3f um off" [$bterm getName] $offset]
      }
    }
    verdict "facing pins" [expr {$facing > 0 && [llength $wrong] == 0}] \
      "[expr {$facing - [llength $wrong]}] of $facing pins in line with the partition pin they face[expr {[llength $wrong] ? ", first wrong: [lindex $wrong 0]" : ""}]"
  }
}

# Macro orientation
# The SRAMs have their pins on the west edge in R0. Each is turned so that
# its pins face the logic that uses them, and the partitions are placed
# in R0 because their pins were placed for it.
proc pins_facing {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] p0 q0 p1 q1
    lappend sides [expr {($p0 + $p1) / 2 > $centre ? "east" : "west"}]
  }
  lsort -unique $sides
}

check "macro orientation" {
  set facing [dict get {
    cqd_lane {*u_table_ram* east *u_buffer_ram* west}
    cqd_bank {*u_prod_ram* east *u_cons_ram* west *u_cfg_ram* east}
    cqd_top {u_lane* R0 u_bank R0}
  } $level]
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set expected ""
    foreach {pattern want} $facing {
      if {[string match $pattern $name]} {
        set expected $want
        break
      }
    }
    if {$expected eq ""} {
      lappend wrong "$name has no planned orientation"
    } elseif {$expected eq "R0"} {
      if {[$macro getOrient] ne "R0"} {
        lappend wrong "$name in [$macro getOrient]"
      }
    } elseif {[pins_facing $macro] ne $expected} {
      lappend wrong "$name in [$macro getOrient] with pins [join [pins_facing $macro] /], $expected wanted"
    }
  }
  verdict "macro orientation" [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
    "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] macros as planned[expr {[llength $wrong] ? ", first wrong: [lindex $wrong 0]" : ""}]"
}

# Scan chains, traced in the netlist
# From each scan_in the chain is followed through buffers and inverters
# to the SI pin of the next scan flop, and from its QN on, until it reaches
# scan_out. In the top, a chain that enters a partition belongs to the
# partition and is checked there.
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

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
  if {$root eq ""} {
    set root unknown
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of_net($net) $root
  return $root
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set traced {}
check "scan chains traced" {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName] -> suffix]} {
      lappend ports [list [regsub -all {\D} $suffix {}] $suffix $bterm]
    }
  }
  set ports [lsort -integer -index 0 $ports]
  set on_chain {}
  set broken {}
  set partition_chains 0
  foreach port $ports {
    lassign $port number suffix bterm
    set net [$bterm getNet]
    set flops {}
    while {1} {
      if {$net eq "NULL"} {
        lappend broken "scan_in$suffix open after [llength $flops] flops"
        break
      }
      set next [scan_sinks $net]
      if {[llength $next] != 1} {
        lappend broken "scan_in$suffix reaches [llength $next] places after [llength $flops] flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "partition"} {
        incr partition_chains
        break
      }
      if {$kind eq "port"} {
        if {$object ne "scan_out$suffix"} {
          lappend broken "scan_in$suffix ends on $object"
        } else {
          dict set traced scan_in$suffix $flops
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        lappend broken "scan_in$suffix meets [plain_name $object] twice"
        break
      }
      dict set on_chain $object $number
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
  }

  # Every scan flop on a chain, and no flop left without scan but the
  # unused spares for metal-only changes
  set missing 0
  set plain 0
  set spares 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set used 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {[string match spare_* [plain_name $cell]] && !$used} {
      if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
        incr spares
      }
    } elseif {[string match SDF* $master]} {
      if {![dict exists $on_chain $cell]} {
        incr missing
      }
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master]} {
      incr plain
    }
  }
  set figure "[dict size $traced] chains from scan_in to scan_out with [dict size $on_chain] flops"
  if {$partition_chains > 0} {
    append figure ", $partition_chains more through the partitions"
  }
  append figure ", $missing scan flops and $plain plain flops off the chains, $spares spare flops (spare_*)"
  if {[llength $broken] > 0} {
    append figure ", first fault: [lindex $broken 0]"
  }
  verdict "scan chains traced" [expr {[llength $ports] > 0 && [llength $broken] == 0 && $missing == 0 && $plain == 0}] $figure
}

check "scan chain rules" {
  set longest 0
  set faults {}
  dict for {chain flops} $traced {
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $flops] > $chain_limit} {
      lappend faults "$chain has [llength $flops] flops"
    }
    set clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1 || $clocks eq "unknown"} {
      lappend faults "$chain on clocks [join $clocks {, }]"
    }
    dict set traced_clock $chain [lindex $clocks 0]
    if {[llength $flops] > 0 && [string match *sync_first* [[lindex $flops end] getName]]} {
      lappend faults "$chain ends on [plain_name [lindex $flops end]]"
    }
  }
  verdict "scan chain rules" [expr {[dict size $traced] > 0 && [llength $faults] == 0}] \
    "longest $longest flops (at most $chain_limit), one clock each, none ending on a synchronizer's first stage[expr {[llength $faults] ? ", first fault: [lindex $faults 0]" : ""}]"
}

# The chain description of the hand-off must agree with the netlist.
check "scan chain description" {
  if {![file readable $chains_file]} {
    error "$chains_file is missing"
  }
  set file [open $chains_file]
  set rows [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  set over {}
  set differ {}
  foreach row $rows {
    lassign $row number clock length chain
    if {![string is integer -strict $length]} {
      lappend differ "row '$row' has no length"
    } elseif {$length > $chain_limit} {
      lappend over "chain $number lists $length flops, above $chain_limit"
    } elseif {![dict exists $traced $chain]} {
      lappend differ "chain $number from $chain is not in the netlist"
    } elseif {[llength [dict get $traced $chain]] != $length || [dict get $traced_clock $chain] ne $clock} {
      lappend differ "chain $number lists $length flops on $clock, the netlist [llength [dict get $traced $chain]] on [dict get $traced_clock $chain]"
    }
  }
  if {[llength $rows] != [dict size $traced]} {
    lappend differ "[llength $rows] chains listed, [dict size $traced] in the netlist"
  }
  set faults [concat $over $differ]
  verdict "scan chain description" [expr {[llength $faults] == 0}] \
    "[llength $rows] chains in $chains_file[expr {[llength $faults] ? ", first fault: [lindex $faults 0]" : " match the netlist"}]"
}

# Routing layers of pins, grid and any signal wiring
check "layers used" {
  set signal_top 0
  set supply_top 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set number [layer_number [[$box getTechLayer] getName]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set supply_top [expr {max($supply_top, $number)}]
        } else {
          set signal_top [expr {max($signal_top, $number)}]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        set supply_top [expr {max($supply_top, [layer_number [$layer getName]])}]
      }
    }
  }

  # Signal wiring, where the DEF has any
  set file [open $def_file]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set wired 0
  if {$start >= 0} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} [string range $text $start end]] {
      set signal_top [expr {max($signal_top, [layer_number $layer])}]
      incr wired
    }
  }
  unset text
  set pass [expr {$signal_top <= [layer_number $layer_limit] && $supply_top <= [layer_number $supply_layer_limit]}]
  verdict "layers used" $pass \
    "signal pins and wires up to M$signal_top (at most $layer_limit, $wired wire segments), grid up to M$supply_top (at most $supply_layer_limit)"
}

# Channels between partitions
# Lanes stack with a plain channel between each pair. Between the lanes
# and the bank partition lies the top's column, which holds logic, and a
# plain channel on each side of it.
if {!$partition} {
  check "channels" {
    set lanes {}
    set bank ""
    foreach macro $macros {
      if {[string match u_lane* [$macro getName]]} {
        lappend lanes [box_um [$macro getBBox]]
      } elseif {[$macro getName] eq "u_bank"} {
        set bank [box_um [$macro getBBox]]
      }
    }
    if {[llength $lanes] != 4 || $bank eq ""} {
      error "[llength $lanes] lanes and [expr {$bank eq "" ? "no" : "a"}] bank partition placed"
    }
    set widest 0.0
    set figures {}
    set lanes [lsort -real -index 1 $lanes]
    foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
      set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
      set widest [expr {max($widest, $gap)}]
      lappend figures [format %.2f $gap]
    }
    set column [setting column_width]
    set lane_east [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
    set side [expr {([lindex $bank 0] - $lane_east - $column) / 2}]
    set widest [expr {max($widest, $side)}]
    verdict "channels" [expr {$widest <= $channel_limit + 0.0005}] [format \
      "lane to lane %s um, each side of the %.1f um column %.3f um, at most %.1f um" \
      [join $figures {, }] $column $side $channel_limit]
  }
}

finish
