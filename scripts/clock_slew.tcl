# Slew at every pin of the clock network, one level, corner and mode

source flow/setup.tcl
set out $::env(SLEW_DIR)
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  set mode_sdc $::env(MODE_SDC)
}

set session_name "$level $corner $mode"
source scripts/session_figures.tcl
open_figures $out \t

# Layout and constraints
# The final database is written by the layout tool in a schema that this
# OpenROAD cannot read, so the DEF of the same stage is loaded instead.
read_def [readable $build/final.def]
set ::clock_tree_built 1
read_sdc [readable $mode_sdc]
set_propagated_clock [all_clocks]
read_spef [readable $build/${level}_$corner.spef]

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the libraries' time unit is not 1 ps, which the constraints assume"
}

# Limits as loaded
# The timer gives no getter for a clock's slew limit, so the constraints
# are written back and their set_max_transition lines read.
write_sdc -no_timestamp $out/loaded.sdc
set source [open $out/loaded.sdc]
foreach line [split [read $source] \n] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments] || ![regexp -- {-clock_path} $arguments]} {
    continue
  }
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $arguments -> value names]} {
    fail "cannot read the limit in: $line"
  }
  set edges {rise fall}
  if {[regexp -- {-rise} $arguments]} {
    set edges rise
  } elseif {[regexp -- {-fall} $arguments]} {
    set edges fall
  }
  foreach name $names {
    foreach edge $edges {
      figure limit $name $edge $value
    }
  }
}
close $source

# Clock network
# The walk starts at each clock's source and follows every pin that a
# clock edge reaches, through buffers, gates and muxes, up to register,
# macro and partition clock pins. A pin counts once, under its own kind.
proc clock_names {object} {
  lsort [lmap clock [get_property $object clocks] {get_name $clock}]
}

proc net_of {object} {
  if {[get_ports -quiet [get_full_name $object]] ne ""} {
    return [get_nets -quiet [get_full_name $object]]
  }
  get_nets -quiet -of_objects $object
}

set db_block [ord::get_db_block]
proc pin_kind {pin cell} {
  set reference [get_property $cell ref_name]
  if {$reference in $::blocks} {
    return partition
  }
  set instance [$::db_block findInst [get_full_name $cell]]
  if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
    return macro
  }
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return gate
}

proc record {object kind {clocks {}}} {
  if {$clocks eq ""} {
    set clocks [clock_names $object]
  }
  set slews [list [get_property $object slew_max_rise] [get_property $object slew_max_fall]]
  figure pin $kind [join $clocks ,] {*}$slews [get_full_name $object]
}

set sources {}
foreach clock [all_clocks] {
  figure clock [get_name $clock]
  foreach source [get_property $clock sources] {
    dict lappend sources [get_full_name $source] [get_name $clock]
  }
}
set queue {}
dict for {name clocks} $sources {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    record $port root [lsort $clocks]
    lappend queue $port 1
  } else {
    lappend queue [get_pins $name] 1
  }
}

set seen {}
set drivers {}
set dangling {}
while {[llength $queue] > 0} {
  set queue [lassign $queue driver at_source]
  set net [net_of $driver]
  if {$net eq ""} {
    fail "no net at the clock pin [get_full_name $driver]"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    lappend dangling [get_full_name $net]
    continue
  }
  dict set drivers [get_full_name $driver] [get_full_name $net]
  foreach pin $loads {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [pin_kind $pin $cell]
    if {$at_source && $kind in {buffer gate}} {
      set kind root
    }
    record $pin $kind
    if {$kind in {register macro partition}} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        record $output $kind
        lappend queue $output 0
      }
    }
  }
}

# Clock nets without parasitics
# A net that drives nothing has no wire to annotate, and is only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $drivers $name]} {
    lappend unannotated [dict get $drivers $name]
  }
}
figure unannotated [llength $unannotated] {*}[lrange $unannotated 0 2]
figure nets [dict size $drivers]
figure dangling [llength $dangling] {*}[lrange $dangling 0 2]

figure complete
close $figures
