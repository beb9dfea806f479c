source flow/setup.tcl

load_stage scan

# Fenced queue fields
# A slice named in fenced_inputs keeps the ring, entry and lane bits of its
# input queue entries (record bits 128 and up, above the data) in a block
# of fence_width by fence_height um east of its macros, at the north of the
# slice's band.
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
foreach slice $fenced_inputs {
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice${slice}.* [$inst getName]]} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  set top [expr {[$core yMax] - round($slice * $slice_pitch * $units)}]
  set west [expr {$east + round($macro_halo * $units)}]
  set region [odb::dbRegion_create $block slice${slice}_fields]
  odb::dbBox_create $region $west [expr {$top - round($fence_height * $units)}] \
    [expr {$west + round($fence_width * $units)}] $top
  set group [odb::dbGroup_create $region slice${slice}_fields]
  foreach inst [$block getInsts] {
    if {[regexp "^u_slice${slice}\\.u_input\\.g_entry\\\\?\\\[\\d+\\\\?\\\]\\.stored\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit] && $bit >= 128} {
      $group addInst $inst
    }
  }
}

global_placement -timing_driven -density $place_density \
  -keep_resize_below_overflow [expr {$placement_repair ? 1.0 : 0.0}]

save_stage global_place
