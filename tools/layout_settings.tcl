# The router's own settings, read by every stage after its database

# The router gives nets into and over hardened blocks edges far sharper than
# any limit asks, as a cure for coupling, and in the top that cost some 2,300
# buffers. The top sets its own edge limit instead (data_slew_limit). OpenROAD
# alone, which writes the timing views and pictures, has no such cure.
if {[llength $::blocks] > 0 && [llength [info commands set_signoff_parts]] > 0} {
  set_signoff_parts -noise_cures 0
}

# Every stage times and repairs with the late edges that switching
# neighbours slow down, by the nets' timing windows, and the early edges
# that they hasten. Sign-off times without coupling, and the partitions of
# the first release 1.1 layouts, which met it, read up to 151 ps short of
# setup and 58 ps short of hold with coupling (run record Coupling).
proc time_with_coupling {} {
  if {[llength [info commands set_signoff_aim]] > 0} {
    set_signoff_aim -placed -coupling 2
  }
}

# The router evens out standing clock trees on the global routes, where a
# level asks for it (route_tree_repair).
if {[llength [info commands repair_clock_tree]] > 0} {
  proc even_clock_trees {slew} {
    repair_clock_tree -max_slew $slew
  }
}

# The router's repair on extracted wires, where a level asks for it
# (routed_repair): rounds of setup, hold and limit repair, each routed and
# timed again and undone where it loses.
if {[llength [info commands repair_routed_timing]] > 0} {
  proc repair_on_routes {hold_margin extract_args route_args} {
    repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
  }
}
