# Layout of one level through global placement: logs, constraints, macros and supplies

source flow/setup.tcl

set stages {floorplan macros pins grid scan global_place}
source scripts/check_verdicts.tcl

proc first {items} {
  expr {[llength $items] ? ", first: [lindex $items 0]" : ""}
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# What the stages printed
# Errors of any stage, objects that a constraint names but the design
# lacks, and complaints of the macro placer or the grid about its pins.
set kinds {
  errors {^\[ERROR }
  unmatched {^\[WARNING STA-\d+\] .*(not found|empty)}
  macros {^\[(WARNING|ERROR) MPL-\d+\]}
  supplies {^\[(WARNING|ERROR) (PDN|PSM)-\d+\] .*([Uu]nconnected|not connected|cut off|floating)}
}
check "stage logs" {
  set found {}
  set read 0
  foreach stage $stages {
    set path $build/logs/$stage.log
    if {![file readable $path]} {
      error "$path is missing"
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
      foreach {kind pattern} $kinds {
        if {[regexp $pattern $line]} {
          dict lappend found $kind "$stage: [string range $line 0 160]"
        }
      }
    }
    close $file
    incr read
  }
  foreach {kind pattern} $kinds {
    set lines [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    verdict "stage logs, $kind" [expr {[llength $lines] == 0}] \
      "[llength $lines] lines in $read logs[first $lines]"
  }
}

# Own session on the placed database
if {[catch {read_db $build/global_place.odb} message]} {
  verdict "placed database" 0 "cannot read: $message"
  finish
}
set block [ord::get_db_block]

# The functional constraints are read as written, so that the case
# analysis on the test pins holds as it will at sign-off.
check "constraints match" {
  set clock_tree_built 0
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(CONSTRAINTS)/$level/func.sdc} message]
  set printed [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set lines [regexp -all -inline -line [dict get $kinds unmatched] $printed]
  set lines [lmap line $lines {string range $line 0 160}]
  verdict "constraints match" [expr {[llength $lines] == 0}] \
    "[llength $lines] objects of func.sdc not found[first $lines]"
}

# Endpoints
# The scan inputs stay open until the chains are stitched after global
# placement, so an open SI pin of a scan flop is left out here. The
# chains are checked once stitched.
check "timing setup" {
  set open_scan {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      dict set open_scan "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  sta::redirect_string_begin
  check_setup -verbose
  set printed [sta::redirect_string_end]
  set faults {}
  set left_out 0
  set heading ""
  set items {}
  foreach line [split $printed \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set items $heading 0
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    dict incr items $heading
    if {[string match "*unconstrained endpoints*" $heading] && [dict exists $open_scan $item]} {
      incr left_out
      continue
    }
    lappend faults "$heading $item"
  }
  dict for {heading count} $items {
    if {$count == 0} {
      lappend faults $heading
    }
  }
  verdict "timing setup" [expr {[llength $faults] == 0}] \
    "[llength $faults] unconstrained or unclocked pins and ports, loops or clock faults, $left_out unstitched scan inputs left out[first $faults]"
}

# Macros
# Fixed, inside the core, apart from each other, on the row and site grid,
# turned only in ways that keep their rails along the rows, and with no
# row under them.
check "macro placement" {
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults [format "%s at %.3f %.3f is off the site grid" $name [microns [$box xMin]] [microns [$box yMin]]]
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name in [$macro getOrient]"
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
      if {[$other getName] <= [$macro getName]} {
        continue
      }
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
    foreach row $rows {
      set area [$row getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "[$macro getName] lies over row [$row getName]"
        break
      }
    }
  }
  verdict "macro placement" [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, [llength $faults] faults[first $faults]"
}

# Supplies
# Every supply pin is on its net, the grid of each net is one piece, and
# every macro supply pin has a via from the straps above it. Cells reach
# the rails only once legalized, so the grid is checked as at the
# floorplan.
check "supply pins" {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "supply pins" [expr {[llength $open] == 0}] "[llength $open] supply pins on no net[first $open]"
}

foreach supply {VDD VSS} {
  check "grid $supply" {
    if {[$block findNet $supply] eq "NULL"} {
      error "no net $supply"
    }
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $supply -floorplanning} message]
    set printed [sta::redirect_string_end]
    verdict "grid $supply" [expr {!$status}] [expr {$status ? "[string trim $message] [lindex [split [string trim $printed] \n] 0]" : "all shapes connected"}]
  }
}

check "macro supply pins" {
  set vias {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict lappend vias $supply [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set supply [[$iterm getNet] getName]
      set box [$inst getBBox]
      set nearby {}
      foreach via [expr {[dict exists $vias $supply] ? [dict get $vias $supply] : {}}] {
        lassign $via layer x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          lappend nearby $via
        }
      }
      set reached 0
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        foreach via $nearby {
          lassign $via layer x0 y0 x1 y1
          if {$layer eq [$shape_layer getName] && $x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "macro supply pins" [expr {$pins > 0 && [llength $open] == 0}] \
    "$pins macro supply pins, [llength $open] without a via from the grid[first $open]"
}

finish
