# Worst functional paths into and out of every macro, one level and corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set out $::env(ROWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_cells {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}
set blocks {cqd_lane cqd_bank}

set session_name "$level $corner"
source scripts/session_figures.tcl

# Cells and macros
# The first library read sets the units, so the cells come before the macros.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "missing the $group $vt library at $process"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macro_cells {
  read_liberty [readable $platform/lib/NLDM/$macro.lib]
}

# Netlists and parasitics
# The flat view links both partitions into the top, with each copy's own
# parasitics read below its instance after the top's.
if {$level eq "flat"} {
  foreach block [concat $blocks cqd_top] {
    read_verilog [readable $build/$block/final.v]
  }
  link_design cqd_top
  read_spef [readable $::env(TOP_SPEF)]
  foreach block $blocks {
    foreach cell [get_cells -quiet * -filter "ref_name == $block"] {
      read_spef -path [get_full_name $cell] [readable $build/$block/${block}_$corner.spef]
    }
  }
  set sdc $::env(CONSTRAINTS)/cqd_top/func.sdc
} else {
  read_verilog [readable $build/$level/final.v]
  link_design $level
  read_spef [readable $build/$level/${level}_$corner.spef]
  set sdc $::env(CONSTRAINTS)/$level/func.sdc
}

set ::clock_tree_built 1
read_sdc [readable $sdc]
set_propagated_clock [all_clocks]

foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""
      && ![string match TAPCELL* [get_property $cell ref_name]]} {
    fail "no timing view for [get_full_name $cell]"
  }
}

# Worst path of a set, as slack and the far end
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 \
               -sort_by_slack {*}$args]
  foreach path $paths {
    set far [get_full_name [get_property $path endpoint]]
    if {[lindex $args 0] eq "-to"} {
      set far [get_full_name [get_property $path startpoint]]
    }
    # Case analysis stops at registers, so the collars' own registers stay
    # timed in function, and in the flat view so do the top's synchronized
    # copies of mbist_mode on the wrapper muxes. Neither is a functional path.
    if {[string match *u_collar* $far] || [string match *test_mode* $far]} {
      continue
    }
    return [list [format %.1f [get_property $path slack]] $far]
  }
  return {- -}
}

# Macros
set rows [open $out w]
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $macro_cells} {
    lappend macros $cell
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    set lib_pin [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {$lib_pin ni {clk rclk wclk}} {
      lappend inputs $pin
    }
  }
  set row [list macro $name [get_property $macro ref_name]]
  lappend row {*}[worst max -to $inputs] {*}[worst min -to $inputs]
  lappend row {*}[worst max -through $outputs] {*}[worst min -through $outputs]
  puts $rows $row
  flush $rows
}

puts $rows [list whole [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
              [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts $rows complete
close $rows
