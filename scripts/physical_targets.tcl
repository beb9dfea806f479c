# Utilization, threshold voltage and channel targets of one routed level (LEVEL=cqd_lane, cqd_bank or cqd_top)

source scripts/level_targets.tcl
set def_file [env_or DEF $build/$level/final.def]

# Targets of the specification
set slvt_limit 0.35
# About 1.4:1, wider east-west
set ratio_limits {1.35 1.45}
set lane_copies 4

# Results
source scripts/check_verdicts.tcl
set check_failure "cannot measure"

proc overlap {low1 high1 low2 high2} {
  expr {min($high1, $high2) - max($low1, $low2)}
}

proc percent {share} {
  format "%.1f %%" [expr {100.0 * $share}]
}

# Cell kinds
# Fillers, decaps and taps hold no logic, so they count neither for
# utilization nor for the threshold voltage share. The platform's decaps
# carry the filler class, so names decide first.
proc cell_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
    return filler
  }
  if {[string match TAPCELL* $name] || $type in {CORE_WELLTAP ENDCAP}} {
    return tap
  }
  return cell
}

proc threshold_of {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
  }
  return unknown
}

# Cells of each threshold voltage and the left-out cells of each kind,
# from a dictionary of instance counts by master name
proc tally {counts} {
  set result [dict create cells 0 SLVT 0 LVT 0 RVT 0 SRAM 0 unknown 0 filler 0 decap 0 tap 0 macro 0]
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no LEF for $name"
    }
    set kind [cell_kind $master]
    if {$kind ne "cell"} {
      dict incr result $kind $count
      continue
    }
    dict incr result cells $count
    dict incr result [threshold_of $name] $count
  }
  return $result
}

proc left_out {tally} {
  format "%d fillers, %d decaps and %d taps left out" \
    [dict get $tally filler] [dict get $tally decap] [dict get $tally tap]
}

# Routed design
read_level $def_file [expr {$partition ? {} : {cqd_lane cqd_bank}}] "routed design"

set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set own_counts {}
foreach inst [$block getInsts] {
  dict incr own_counts [[$inst getMaster] getName]
}

# Utilization
# Counted as the floorplan sizes the core: cell area over the core less
# macros. The specification gives only the starting figure, which the
# floorplan check holds on the placed design, so the routed figure is
# reported against it with no limit of its own.
check "routed utilization" {
  if {[llength [$block getRows]] == 0} {
    error "$def_file has no rows"
  }
  lassign [box_um [$block getCoreArea]] left bottom right top
  set core_area [expr {($right - $left) * ($top - $bottom)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$kind eq "macro"} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set width [expr {max(0.0, [overlap $x0 $x1 $left $right])}]
      set height [expr {max(0.0, [overlap $y0 $y1 $bottom $top])}]
      set macro_area [expr {$macro_area + $width * $height}]
    } elseif {$kind eq "cell"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set room [expr {$core_area - $macro_area}]
  if {$cells == 0 || $room <= 0} {
    error "$cells cells in [format %.1f $room] um2 of core outside the macros"
  }
  set utilization [expr {$cell_area / $room}]
  set start [expr {$partition ? "started at [percent $start_utilization], the specification's start" \
    : "the specification sets no start for the top"}]
  verdict "routed utilization" 1 [format "%s (%.0f um2 of %d cells in %.0f um2 of core outside the %s), %s; no limit after placement" \
    [percent $utilization] $cell_area $cells $room [expr {$partition ? "macros" : "partitions"}] $start]
}

# Threshold voltage of this level
check "SLVT share" {
  set own [tally $own_counts]
  set cells [dict get $own cells]
  if {$cells == 0} {
    error "no logic cells in $def_file"
  }
  set share [expr {double([dict get $own SLVT]) / $cells}]
  set others [expr {[dict get $own RVT] + [dict get $own SRAM] + [dict get $own unknown]}]
  verdict "SLVT share" [expr {$share <= $slvt_limit}] [format "%s (%d SLVT, %d LVT%s of %d cells), at most %s; %s" \
    [percent $share] [dict get $own SLVT] [dict get $own LVT] [expr {$others ? ", $others other" : ""}] \
    $cells [percent $slvt_limit] [left_out $own]]
}

# Threshold voltage of the whole chip
# The top reads the partitions' routed DEFs for their cell counts, and
# counts the lane once for each copy.
proc def_counts {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start} {
    error "$path has no components"
  }
  set counts {}
  foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
    dict incr counts $master
  }
  return $counts
}

if {!$partition} {
  check "SLVT share of the chip" {
    set parts [list cqd_lane $lane_copies [def_counts $build/cqd_lane/final.def] \
      cqd_bank 1 [def_counts $build/cqd_bank/final.def] \
      cqd_top 1 $own_counts]
    set slvt 0
    set cells 0
    set levels {}
    foreach {name copies counts} $parts {
      set part [tally $counts]
      if {[dict get $part cells] == 0} {
        error "no logic cells in $name"
      }
      incr slvt [expr {$copies * [dict get $part SLVT]}]
      incr cells [expr {$copies * [dict get $part cells]}]
      lappend levels [format "%s%s %s" $name [expr {$copies > 1 ? " x$copies" : ""}] \
        [percent [expr {double([dict get $part SLVT]) / [dict get $part cells]}]]]
    }
    set share [expr {double($slvt) / $cells}]
    verdict "SLVT share of the chip" [expr {$share <= $slvt_limit}] [format "%s (%d SLVT of %d cells: %s), at most %s" \
      [percent $share] $slvt $cells [join $levels {, }] [percent $slvt_limit]]
  }
}

# Die outline
if {!$partition} {
  check "die outline" {
    lassign $die left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    if {$width <= 0 || $height <= 0} {
      error "die of $width by $height um"
    }
    set ratio [expr {$width / $height}]
    lassign $ratio_limits low high
    verdict "die outline" [expr {$ratio >= $low && $ratio <= $high}] [format \
      "%.3f x %.3f um (%.0f um2), %.3f:1 east-west, between %.2f and %.2f" \
      $width $height [expr {$width * $height}] $ratio $low $high]
  }
}

# Plain channels
# Every gap that a partition faces, toward another partition or the die
# edge, is measured on the routed top. A gap between two lanes is a plain
# channel at its full width, because the plan puts none of the top's
# logic there, and cells that the placer moves into it leave it no
# narrower.
#
# The gap between the lanes and the bank holds the column, which has no
# fence. Its edges are taken where the top's own logic stands (cells
# other than buffers and inverters, which any channel may hold), and the
# strips between them and the partitions are plain channels.
#
# Toward the die edge, a band that holds the top's port buffers is
# port-buffer rows out to the innermost of the top's cells, and only the
# rest counts as a channel. Without port buffers the whole gap counts.
#
# A cell is in a strip when it lies within the strip's width and
# overlaps its length. A cell across the mouth of a lane channel is then
# not in the column, although it reaches past the lanes' edge.
proc inside {box strip side} {
  lassign $box x0 y0 x1 y1
  lassign $strip left bottom right top
  set tolerance 0.0005
  if {$side in {east west}} {
    expr {$x0 >= $left - $tolerance && $x1 <= $right + $tolerance && [overlap $y0 $y1 $bottom $top] > 0}
  } else {
    expr {$y0 >= $bottom - $tolerance && $y1 <= $top + $tolerance && [overlap $x0 $x1 $left $right] > 0}
  }
}

if {!$partition} {
  check "plain channels" {
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set partitions [$inst getName] [box_um [$inst getBBox]]
      }
    }
    set lanes [lsort -dictionary [lsearch -all -inline [dict keys $partitions] u_lane*]]
    if {[llength $lanes] != $lane_copies || ![dict exists $partitions u_bank]} {
      error "[llength $lanes] lanes and [expr {[dict exists $partitions u_bank] ? "a" : "no"}] bank partition placed"
    }

    # The top's cells, and which of them sit on a port's net
    set logic {}
    set placed {}
    set port_cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[cell_kind $master] ne "cell" || ![$inst isPlaced]} {
        continue
      }
      set box [box_um [$inst getBBox]]
      lappend placed $box
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend logic $box
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
          lappend port_cells $box
          break
        }
      }
    }

    # Gaps in each direction: the nearest partition whose span overlaps,
    # else the die edge
    lassign $die die_left die_bottom die_right die_top
    set gaps {}
    dict for {name box} $partitions {
      lassign $box x0 y0 x1 y1
      foreach side {east north west south} {
        set nearest ""
        set distance Inf
        dict for {other far} $partitions {
          lassign $far p0 q0 p1 q1
          if {$other eq $name} {
            continue
          }
          switch $side {
            east {set span [overlap $y0 $y1 $q0 $q1]; set gap [expr {$p0 - $x1}]}
            west {set span [overlap $y0 $y1 $q0 $q1]; set gap [expr {$x0 - $p1}]}
            north {set span [overlap $x0 $x1 $p0 $p1]; set gap [expr {$q0 - $y1}]}
            south {set span [overlap $x0 $x1 $p0 $p1]; set gap [expr {$y0 - $q1}]}
          }
          if {$span > 0 && $gap >= 0 && $gap < $distance} {
            set nearest $other
            set distance $gap
          }
        }
        if {$nearest ne ""} {
          # Each pair once, from its west or south partition
          if {$side in {east north}} {
            lappend gaps [list pair $name $nearest $side]
          }
        } else {
          lappend gaps [list edge $name "" $side]
        }
      }
    }

    set channels {}
    set column_gaps {}
    foreach gap $gaps {
      lassign $gap kind name other side
      lassign [dict get $partitions $name] x0 y0 x1 y1
      if {$kind eq "pair"} {
        lassign [dict get $partitions $other] p0 q0 p1 q1
        if {$side eq "east"} {
          set strip [list $x1 [expr {max($y0, $q0)}] $p0 [expr {min($y1, $q1)}]]
          set width [expr {$p0 - $x1}]
        } else {
          set strip [list [expr {max($x0, $p0)}] $y1 [expr {min($x1, $p1)}] $q0]
          set width [expr {$q0 - $y1}]
        }
        if {$side eq "east" && [string match u_lane* $name] && $other eq "u_bank"} {
          lappend column_gaps [list $name $strip]
        } else {
          lappend channels [list $width [join [lsort -dictionary [list $name $other]] " to "]]
        }
        continue
      }

      # Partition to die edge
      switch $side {
        east {set strip [list $x1 $y0 $die_right $y1]; set width [expr {$die_right - $x1}]}
        west {set strip [list $die_left $y0 $x0 $y1]; set width [expr {$x0 - $die_left}]}
        north {set strip [list $x0 $y1 $x1 $die_top]; set width [expr {$die_top - $y1}]}
        south {set strip [list $x0 $die_bottom $x1 $y0]; set width [expr {$y0 - $die_bottom}]}
      }
      set buffered 0
      foreach box $port_cells {
        if {[inside $box $strip $side]} {
          set buffered 1
          break
        }
      }
      if {!$buffered} {
        lappend channels [list $width "$name to the $side edge"]
        continue
      }
      set plain $width
      foreach box $placed {
        if {[inside $box $strip $side]} {
          lassign $box b0 c0 b1 c1
          set clear [dict get [list east [expr {$b0 - $x1}] west [expr {$x0 - $b1}] \
            north [expr {$c0 - $y1}] south [expr {$y0 - $c1}]] $side]
          set plain [expr {min($plain, max(0.0, $clear))}]
        }
      }
      lappend channels [list $plain "$name to the port-buffer rows on the $side edge"]
    }

    # The lanes stand in one stack beside the full-height bank, so the gap
    # between them is one strip, as wide as the column's widest row.
    if {[llength $column_gaps] > 0} {
      set strips [lmap gap $column_gaps {lindex $gap 1}]
      set strip [list [tcl::mathfunc::min {*}[lmap box $strips {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $strips {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $strips {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $strips {lindex $box 3}]]]
      set column_left Inf
      set column_right -Inf
      foreach box $logic {
        if {[inside $box $strip east]} {
          set column_left [expr {min($column_left, [lindex $box 0])}]
          set column_right [expr {max($column_right, [lindex $box 2])}]
        }
      }
      set bank_left [lindex [dict get $partitions u_bank] 0]
      foreach gap $column_gaps {
        lassign $gap name box
        set lane_right [lindex [dict get $partitions $name] 2]
        if {$column_left == Inf} {
          lappend channels [list [expr {$bank_left - $lane_right}] "$name to u_bank, with no logic between"]
        } else {
          lappend channels [list [expr {max(0.0, $column_left - $lane_right)}] "$name to the column"]
        }
      }
      if {$column_left != Inf} {
        lappend channels [list [expr {max(0.0, $bank_left - $column_right)}] "the column to u_bank"]
      }
    }

    set channels [lsort -real -decreasing -index 0 $channels]
    lassign [lindex $channels 0] widest where
    set figures [lmap channel $channels {format "%s %.2f" [lindex $channel 1] [lindex $channel 0]}]
    verdict "plain channels" [expr {$widest <= $channel_limit + 0.0005}] [format \
      "widest %.2f um (%s), at most %.1f um; %s" $widest $where $channel_limit [join $figures {, }]]
  }
}

finish
