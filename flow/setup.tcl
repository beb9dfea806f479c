# Views, corner and settings read by every layout stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(NETLIST)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set mode_sdc $::env(CONSTRAINTS)/$level/$mode.sdc
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}
set register_fed_inputs {}
set placement_repair 1
set route_tree_repair 0
set fenced_inputs {}
set routed_repair 0
set clock_split_slew 70.0
set tree_hold_margin 8
source flow/$level.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Corners
# One corner, slow unless a timing view asks for another. Stages from the
# clock tree on load the slow and fast corners together, for setup and hold.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {corner path} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $path
  } else {
    read_liberty $path
  }
}
foreach lib_corner $corners {
  set process [dict get {slow SS typical TT fast FF} $lib_corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_corner_liberty $lib_corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_corner_liberty $lib_corner $platform/lib/NLDM/$macro.lib
  }
}

# Hardened partitions
foreach block $blocks {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
  foreach lib_corner $corners {
    read_corner_liberty $lib_corner $::env(BUILD_DIR)/$block/${block}_$lib_corner.lib
  }
}

# Mode constraints, layers, wire estimate and cells kept out of repair
# DFFHQx4 and DFFLQx4 have no scan twin, and the thin x1p/xp cells crowd
# the pins.
proc read_mode_constraints {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*}
  read_sdc $::mode_sdc
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # The platform gives the top's M8 and M9 mesh no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # A level may ask for edges sharper than the libraries' limit on its long
  # nets. The limit is the layout's own and not part of the SDC.
  if {[info exists ::data_slew_limit]} {
    set_max_transition $::data_slew_limit [current_design]
  }
}

# Hold repair
# A level may let hold repair use the kit's delay cells (hold_delay_cells,
# set in the level's file). They stay barred from every other repair. The
# port buffers are kept from that repair: resized to a delay cell, a port
# buffer drives its net with a third of a BUFx2's strength. Delay cells
# that the repair puts between an input port and its buffer are moved
# behind the buffer, so that the buffer stays the first cell behind the
# pin, where the top's facing ports are checked to reach it alone. Kept
# from the repair instead, the ports' nets made the lane take a quarter
# more hold cells.
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return [get_cells [lsort -unique $buffers]]
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return NULL
}

# Nets whose pins changed here, for a stage that routes them again
set rewired_nets {}
proc port_buffers_first {} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} {
      continue
    }
    set chain {}
    set load [single_load $port_net]
    while {$load ne "NULL" && [regexp {^hold[0-9]+$} [[$load getInst] getName]]} {
      lappend chain [$load getInst]
      set load [single_load [[[$load getInst] findITerm Y] getNet]]
    }
    if {[llength $chain] == 0 || $load eq "NULL" || ![regexp {^input[0-9]+$} [[$load getInst] getName]]} {
      continue
    }
    set buffer [$load getInst]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set between [[$last findITerm Y] getNet]
    set behind [[$buffer findITerm Y] getNet]
    [$first findITerm A] disconnect
    [$buffer findITerm A] disconnect
    [$last findITerm Y] disconnect
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $between
    [$first findITerm A] connect $between
    [$last findITerm Y] connect $behind
    lappend ::rewired_nets $port_net $between $behind
    incr moved [llength $chain]
  }
  puts "delay cells moved behind a port buffer: $moved"
}

proc repair_hold {margin} {
  if {![info exists ::hold_delay_cells]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set delay_cells [get_lib_cells $::hold_delay_cells]
  set kept [port_buffers]
  unset_dont_use $delay_cells
  set_dont_touch $kept
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $kept
  set_dont_use $delay_cells
  port_buffers_first
}

# The layout frees the static test pins from the mode's case analysis, so
# that function and memory test are repaired together and scan_en gets a
# buffer tree. Their own paths are cut for setup, as they never switch in
# either mode. Shift mode leaves mbist_mode free, so its hold is kept.
#
# A partition's inputs keep 15 ps of hold beyond their budget. The top's
# tree meets the partition's registers only within about that much, and
# the nets that run straight from a top port or another partition take no
# repair there. Inputs that a top register launches (register_fed_inputs
# of the level) keep their budget alone, because that register's
# clock-to-output and the top's wire give more than the skew.
proc read_constraints {} {
  read_mode_constraints
  if {$::mode ne "shift"} {
    unset_case_analysis [get_ports {scan_en mbist_mode}]
    set_false_path -from [get_ports scan_en]
    set_false_path -setup -from [get_ports mbist_mode]
  }
  if {[llength $::blocks] == 0} {
    set ring {}
    set data {}
    set facing {}
    set register_fed [get_ports -quiet $::register_fed_inputs]
    set reg_clk_scan [chain_ports scan_in $::reg_clk_chains]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set faces 0
      foreach pattern $::block_pin_ports {
        if {[string match $pattern $name]} {
          set faces 1
        }
      }
      if {[string match rr_in_* $name] || $name eq "reg_rst_n" || $port in $reg_clk_scan} {
        lappend ring $port
      } elseif {$faces} {
        lappend facing $port
      } elseif {$name ne "scan_en" && $port ni $register_fed} {
        lappend data $port
      }
    }
    set_input_delay -min -15 {*}[at_mean_arrival clk] $data
    set_input_delay -min -15 {*}[at_mean_arrival reg_clk] $ring
    # Inputs that face a block pin have no top cell before them, and the
    # sign-off command times the top by this partition's view, so they
    # keep 25 ps.
    if {[llength $facing] > 0} {
      set_input_delay -min -25 {*}[at_mean_arrival clk] $facing
    }
  } elseif {$::mode ne "shift"} {
    # The top's scan pins reach the first flops of its own chains and the
    # scan enables of its flops across a few microns. Function mode cuts
    # their hold, so they take shift mode's check here, where the repair
    # meets it, each against the clock of its chain.
    unset_path_exceptions -hold -from [get_ports {scan_in* scan_en}]
    set_false_path -setup -from [get_ports scan_en]
    set_input_delay -min 0 {*}[at_mean_arrival clk] [chain_ports scan_in $::clk_chains]
    set_input_delay -min 0 {*}[at_mean_arrival reg_clk] [chain_ports scan_in $::reg_clk_chains]
    set_input_delay -add_delay -min 0 {*}[at_mean_arrival reg_clk] [get_ports scan_en]
  }

  # Timing with coupling, where the router's settings give it
  if {[llength [info procs time_with_coupling]] > 0} {
    time_with_coupling
  }
}

# Stage databases
# Port budgets follow the clock tree once it is built (see the constraints).
set placement_stages {floorplan macros pins grid scan global_place stitch repair place}
proc load_stage {stage} {
  read_db $::build/$stage.odb
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
  }
  set ::clock_tree_built [expr {$stage ni $::placement_stages}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Macros and blocks by instance name
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Worst slack and total negative slack of each loaded corner, in ps
proc report_corners {{channel stdout}} {
  foreach scene [sta::scenes] {
    set line [format "corner %-5s" [$scene name]]
    foreach {check label} {max setup min hold} {
      append line [format "  %s worst %7.1f TNS %9.1f" $label \
        [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
    }
    puts $channel $line
  }
}
