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
