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
source flow/$level.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Corner, slow unless a timing view asks for another
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Hardened partitions
foreach block $blocks {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
  read_liberty $::env(BUILD_DIR)/$block/${block}_$corner.lib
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
}

# The layout frees the static test pins from the mode's case analysis, so
# that function and memory test are repaired together and scan_en gets a
# buffer tree. Their own paths are cut, as they never switch in either
# mode.
proc read_constraints {} {
  read_mode_constraints
  if {$::mode ne "shift"} {
    unset_case_analysis [get_ports {scan_en mbist_mode}]
    set_false_path -from [get_ports {scan_en mbist_mode}]
  }
}

# Stage databases
proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_constraints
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
