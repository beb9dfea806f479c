source flow/setup.tcl

load_stage macros

set core [[ord::get_db_block] getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]
set placed {}

# Bits of each port, and the share of slice N in a bus packed by slice
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $::placed $name] < 0} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

proc slice_bits {ports slice} {
  set names {}
  foreach port $ports {
    set width 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match "$port\\\[*" [$bterm getName]]} {
        incr width
      }
    }
    if {$width == 0} {
      error "$port is not a bus"
    }
    set share [expr {$width / 4}]
    for {set bit [expr {$slice * $share}]} {$bit < ($slice + 1) * $share} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}

proc pins_on {region names} {
  if {[llength $names] == 0} {
    return
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend ::placed {*}$names
}

# Scan ports run in bit order along their edge, as the chains take them.
proc scan_ports {region} {
  foreach port {scan_in scan_out} {
    set names [port_bits "$port*"]
    pins_on $region $names
    set_io_pin_constraint -pin_names $names -group -order
  }
}

proc span {edge low high} {
  format "%s:%.2f-%.2f" $edge $low $high
}

switch $level {
  cqd_lane {
    # Completions enter west; the ring passes north to south down the
    # stack; test ports go south; the rest faces the top's column.
    pins_on left:* [port_bits cpl_*]
    pins_on top:* [port_bits rr_in_*]
    scan_ports bottom:*
    pins_on bottom:* [concat [port_bits rr_out_*] [port_bits scan_en]]
    pins_on right:* [port_bits *]
  }
  cqd_bank {
    # Records, grants, levels and retires of slice N face the column at
    # slice N's height; its ring writes leave east at the same height.
    for {set slice 0} {$slice < 4} {incr slice} {
      set high [expr {$core_top - $slice * $slice_pitch}]
      set low [expr {max($high - $slice_height, $core_bottom)}]
      pins_on [span left $low $high] \
        [slice_bits {rec_valid rec_lane rec_index rec_entry rec_data alloc_credit \
          occ_valid occ_index occ_level ret_valid ret_lane ret_entry} $slice]
      pins_on [span right $low $high] [slice_bits {rw_valid rw_addr rw_data rw_ready} $slice]
    }
    pins_on [span right [expr {$middle - 8}] [expr {$middle + 8}]] [port_bits db_*]
    scan_ports bottom:*
    pins_on bottom:* [concat [port_bits rr_in_*] [port_bits scan_en]]
    pins_on top:* [port_bits rr_out_*]
    pins_on [span left [expr {$middle - 12}] [expr {$middle + 12}]] [port_bits *]
  }
  cqd_top {
    # Each lane's completions enter beside it and each slice's ring writes
    # leave beside it. Clocks and the ring enter north over the column.
    set column_left 0
    foreach lane [macros_matching u_lane*] {
      set index [string index [$lane getName] end]
      set box [$lane getBBox]
      set low [microns [$box yMin]]
      set high [microns [$box yMax]]
      pins_on [span left $low $high] [port_bits cpl${index}_*]
      pins_on [span right $low $high] [port_bits rw${index}_*]
      set column_left [expr {max($column_left, [microns [$box xMax]])}]
    }
    set column_right [microns [[[lindex [macros_matching u_bank] 0] getBBox] xMin]]
    pins_on [span right [expr {$middle - 8}] [expr {$middle + 8}]] [port_bits db_*]
    pins_on [span top $column_left $column_right] \
      [concat [port_bits rr_*] [port_bits clk] [port_bits rst_n] [port_bits reg_*]]
    scan_ports bottom:*
    pins_on bottom:* [port_bits *]
  }
}

place_pins -hor_layers M4 -ver_layers M5

save_stage pins
