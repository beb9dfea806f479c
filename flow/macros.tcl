source flow/setup.tcl

load_stage floorplan

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc put_macro {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# Macro pins all sit on the west edge (M4) in R0. MY turns them east.
switch $level {
  cqd_lane {
    # Indirection table near the west, pins toward the hash logic
    set table [macros_matching *u_table_ram*]
    lassign [size_of $table] width height
    put_macro $table [expr {$core_left + $table_margin}] \
      [expr {($core_bottom + $core_top - $height) / 2}] MY

    # Buffer words near the east, where records leave
    set x $core_right
    foreach buffer [lreverse [macros_matching *u_buffer_ram*]] {
      lassign [size_of $buffer] width height
      if {$x == $core_right} {
        set x [expr {$x - $buffer_margin - $width}]
      } else {
        set x [expr {$x - $buffer_channel - $width}]
      }
      put_macro $buffer $x [expr {($core_bottom + $core_top - $height) / 2}] R0
    }
  }
  cqd_bank {
    # Each slice faces the producer and consumer macros across the
    # forwarding logic, with the configuration macro back to back with
    # the consumer macro and its pins toward the output queue. Slice N
    # is centred on lane N of the top.
    for {set slice 0} {$slice < 4} {incr slice} {
      set centre [expr {$core_top - $slice * $slice_pitch - $slice_height / 2}]
      set x [expr {$core_left + $macro_margin}]
      foreach {pattern orientation gap} [list \
          *u_slice${slice}.u_prod_ram* MY $forward_width \
          *u_slice${slice}.u_cons_ram* R0 0.0 \
          *u_slice${slice}.u_cfg_ram* MY 0.0] {
        set macro [macros_matching $pattern]
        lassign [size_of $macro] width height
        set y [expr {$centre - $height / 2}]
        set y [expr {min(max($y, $core_bottom), $core_top - $height)}]
        put_macro $macro $x $y $orientation
        set x [expr {$x + $width + $gap}]
      }
    }
  }
  cqd_top {
    # Lanes stack on the west edge, lane 0 at the north; the bank runs
    # full height on the east.
    foreach lane [macros_matching u_lane*] {
      set index [string index [$lane getName] end]
      lassign [size_of $lane] width height
      put_macro $lane $core_left [expr {$core_top - $height - $index * ($height + $channel)}] R0
    }
    set bank [macros_matching u_bank]
    lassign [size_of $bank] width height
    put_macro $bank [expr {$core_right - $width}] $core_bottom R0
  }
}

save_stage macros
