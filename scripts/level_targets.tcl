# What the floorplan check and the physical check of one level share: their
# inputs, which a test case may replace through the environment, the
# specification's targets that both judge, and units

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# The kit's views, the abstracts of the blocks placed in the level and the
# level's DEF. A check that cannot read them fails with the reason, under
# the name given.
proc read_level {def_file blocks name} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {[catch {
    if {![file readable $def_file]} {
      error "$def_file is missing"
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
      read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
      read_lef $::build/$block/$block.lef
    }
    read_def $def_file
  } message]} {
    verdict $name 0 "cannot read: $message"
    finish
  }
}

set level $::env(LEVEL)
set build [env_or BUILD_DIR build]

# Targets of the specification
set partition [expr {$level ne "cqd_top"}]
set start_utilization [dict get {cqd_lane 0.54 cqd_bank 0.52 cqd_top 0} $level]
set channel_limit 12.0
