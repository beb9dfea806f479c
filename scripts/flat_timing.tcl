# Flat timing of the routed block at one corner and mode, partitions linked in

set corner $::env(CORNER)
set mode $::env(MODE)
set build $::env(BUILD_DIR)
set out $::env(FLAT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode_sdc $::env(CONSTRAINTS)/cqd_top/$mode.sdc
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  set mode_sdc $::env(MODE_SDC)
}
set top_spef $::env(TOP_SPEF)
set spef_overrides {}
if {[info exists ::env(SPEF_OVERRIDES)]} {
  set spef_overrides $::env(SPEF_OVERRIDES)
}
set blocks {cqd_lane cqd_bank}

set session_name "$corner $mode"
source scripts/session_figures.tcl
open_figures $out " "

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Cells and macros
# The cell libraries come first, as the first library read sets the units.
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "missing the $group $vt library at $process"
    }
    lappend libraries {*}$found
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
  lappend libraries [readable $platform/lib/NLDM/$macro.lib]
}
foreach path $libraries {
  read_liberty $path
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the libraries' time unit is not 1 ps, which the constraints assume"
}

# Netlists
foreach level [concat $blocks cqd_top] {
  read_verilog [readable $build/$level/final.v]
}
link_design cqd_top

set copies {}
foreach block $blocks {
  set found [get_cells -quiet * -filter "ref_name == $block"]
  if {[llength $found] == 0} {
    fail "no copy of $block in the top netlist"
  }
  foreach cell $found {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is not linked to the netlist of $block"
    }
    dict set copies [get_full_name $cell] $block
  }
}
figure copies {*}[dict keys $copies]

# Tap cells have no timing view and nothing to time.
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    set reference [get_property $cell ref_name]
    if {![string match TAPCELL* $reference]} {
      incr black_boxes
      puts "no timing view: [get_full_name $cell] ($reference)"
    }
  }
}
figure black_boxes $black_boxes

# Parasitics
# The top's file goes first. Each partition's port nets then join the top
# nets that they continue, and a top file read later would replace the
# joined nets.
set spef_files [list {} [readable $top_spef]]
dict for {copy block} $copies {
  set path $build/$block/${block}_$corner.spef
  if {[dict exists $spef_overrides $copy]} {
    set path [dict get $spef_overrides $copy]
  }
  lappend spef_files $copy [readable $path]
}
set spef_warnings 0
foreach {copy path} $spef_files {
  set arguments [list $path]
  if {$copy ne ""} {
    set arguments [list -path $copy $path]
  }
  sta::redirect_string_begin
  set error [catch {read_spef {*}$arguments} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$error} {
    fail "parasitics of [expr {$copy eq "" ? "the top" : $copy}] not read: $message"
  }
  foreach line [split $text \n] {
    if {[string match -nocase *warning* $line]} {
      incr spef_warnings
    }
  }
}
figure spef_warnings $spef_warnings

# Constraints, on the built trees
set ::clock_tree_built 1
read_sdc [readable $mode_sdc]
set_propagated_clock [all_clocks]

# With scan_en held at 1 the timer passes only the falling edge through the
# clock gates, and the registers behind them go untimed. Shift is timed with
# scan_en free, so the scan and the functional inputs are both checked.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set clocks [lmap clock [all_clocks] {get_name $clock}]

# Clock nets, for the coupling bound, which keeps their coupling as it is
# The walk follows every pin that an edge reaches, down into the partitions
# through their clock pins, and stops at register clock pins.
proc write_clock_nets {path} {
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    # A port or a partition's clock pin names the net behind it.
    set net [get_nets -quiet [get_full_name $driver]]
    if {$net eq ""} {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    # A net that drives nothing has no wire to scale.
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    dict set nets [get_full_name $net] 1
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        lappend queue $pin
        continue
      }
      if {[llength [get_property $pin clocks]] == 0 || [get_property $pin is_register_clock]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend queue $output
        }
      }
    }
  }
  set file [open $path w]
  puts $file [join [lsort [dict keys $nets]] \n]
  close $file
  figure clock_nets [dict size $nets]
}

if {[info exists ::env(CLOCK_NETS)]} {
  write_clock_nets $::env(CLOCK_NETS)
  figure complete
  close $figures
  exit 0
}

# Slack
foreach {check label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $check]
  if {abs($worst) > 1e-3} {
    fail "no $label check was timed"
  }
  figure ${label}_worst [ps $worst]
  figure ${label}_tns [ps [sta::total_negative_slack_cmd $check]]
  figure ${label}_failing [sta::endpoint_violation_count $check]
}

# Worst paths
set report $out/paths.rpt
foreach {check label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path [lrange $paths 0 2] {
    incr rank
    figure path $label $rank [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  report_checks -path_delay $check -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Failing endpoints by start and end
# Indices and the synthesis suffix are dropped from the names, so that a
# bus or a register array counts as one group.
proc group_name {name} {
  regsub {/[^/]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$_.*$} $name {} name
  return $name
}

proc side_of {name copies} {
  foreach copy [dict keys $copies] {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

foreach {check label} {max setup min hold} {
  set groups {}
  set paths [find_timing_paths -path_delay $check -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict incr groups "[group_name $start] [side_of $end $copies]"
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    figure failing $label $count {*}$key
  }
}

# Unconstrained endpoints
# This timer lists an endpoint that only set_max_delay from an unclocked
# input bounds (scan_in, the resets) as unconstrained, so each listed
# endpoint counts only when it has no setup slack either.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set listed {}
set section ""
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[regexp {unclocked register} $line]} {
    set section unclocked
  } elseif {[regexp {^Warning} $line]} {
    set section ""
  } elseif {$section ne "" && [string trim $line] ne ""} {
    dict lappend listed $section [string trim $line]
  }
}
set unconstrained {}
set bounded 0
foreach name [expr {[dict exists $listed unconstrained] ? [dict get $listed unconstrained] : {}}] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && abs([get_property $pin slack_max]) < 1e9} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
set unclocked [expr {[dict exists $listed unclocked] ? [dict get $listed unclocked] : {}}]
figure unconstrained [llength $unconstrained] {*}[lrange $unconstrained 0 4]
figure bounded_by_max_delay $bounded
figure unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]

# Wires without parasitics
# A driver whose net has no load has no wire either, and the clock ports
# may stand without one.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set drivers {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  }
}
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      return 1
    }
  }
  return 0
}

set unannotated {}
set dangling 0
foreach name $drivers {
  if {$name in $clocks && [get_ports -quiet $name] ne ""} {
    continue
  }
  if {![has_load $name]} {
    incr dangling
    continue
  }
  lappend unannotated $name
}
figure unannotated [llength $unannotated] {*}[lrange $unannotated 0 4]
figure dangling_drivers $dangling

# Clock arrival at the partitions' port registers
# A register is on a port when its D input is reached from a partition
# input, or its Q reaches a partition output. The other end is taken at
# registers of the same clock outside that copy, in the top or in another
# partition. Each arrival is midway between early and late, as in the
# partitions' own latency files.
set register_clock {}
set register_pin {}
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    dict set register_clock $instance $clock
    dict set register_pin $instance $pin
  }
}

proc registers {pins pin_name} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {[string range $name $slash+1 end] eq $pin_name} {
      set instance [string range $name 0 $slash-1]
      if {[dict exists $::register_clock $instance]} {
        dict set found $instance [dict get $::register_clock $instance]
      }
    }
  }
  return $found
}

# A register whose clock pin sees no rising edge is counted apart, as the
# last figure.
proc spread {instances} {
  set times {}
  set missing 0
  foreach instance $instances {
    set pin [dict get $::register_pin $instance]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e9 && abs($late) < 1e9} {
      lappend times [expr {($early + $late) / 2}]
    } else {
      incr missing
    }
  }
  if {[llength $times] == 0} {
    return [list 0 - - - $missing]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
    [format %.1f [tcl::mathfunc::max {*}$times]] $missing
}

dict for {copy block} $copies {
  set latency_file [readable $build/$block/${block}_$corner.latency]
  set source [open $latency_file]
  set alone [read $source]
  close $source
  set inside {}
  set outside {}
  foreach pin [get_pins $copy/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in $clocks} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set near [registers [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] D]
      set far [registers [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] CLK]
    } else {
      set near [registers [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] CLK]
      set far [registers [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] D]
    }
    foreach clock $clocks {
      set near_clock [dict keys [dict filter $near value $clock]]
      set far_clock [lsearch -all -inline -not -glob [dict keys [dict filter $far value $clock]] $copy/*]
      if {[llength $near_clock] > 0 && [llength $far_clock] > 0} {
        foreach instance $near_clock {
          dict set inside $clock $instance 1
        }
        foreach instance $far_clock {
          dict set outside $clock $instance 1
        }
      }
    }
  }
  foreach clock $clocks {
    set near_clock [expr {[dict exists $inside $clock] ? [dict keys [dict get $inside $clock]] : {}}]
    set far_clock [expr {[dict exists $outside $clock] ? [dict keys [dict get $outside $clock]] : {}}]
    set in_top [llength [lsearch -all -inline -not -regexp $far_clock "^([join [dict keys $copies] |])/"]]
    set alone_mean -
    if {[dict exists $alone $clock]} {
      set alone_mean [format %.1f [dict get $alone $clock]]
    }
    figure latency $copy $clock inside {*}[spread $near_clock]
    figure latency $copy $clock outside {*}[spread $far_clock] $in_top
    figure latency $copy $clock alone $alone_mean
  }
}

figure complete
close $figures
