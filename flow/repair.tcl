source flow/setup.tcl

load_stage stitch
set block [ord::get_db_block]

# Straight nets
# In the top, a net between ports and partition pins alone runs straight
# across the margin or a channel. A buffer on it would be placed in the
# column and drag the net across the die, so such nets are left untouched.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set straight 0
foreach net [$block getNets] {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $ports] == 0 || [llength [$net getITerms]] == 0 || [lsearch -exact $clock_ports [lindex $ports 0]] >= 0} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : 1}}]
  if {[llength $cells] == 0} {
    set_dont_touch [get_nets [$net getName]]
    incr straight
  }
}
puts "nets between ports and partitions alone: $straight"

# Port buffers, slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup

global_connect
save_stage repair
