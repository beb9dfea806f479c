# Bank partition in memory test at speed
set clk_period 1000
set reg_clk_period 4000
set crossing_bound 1000
set held_ports {mbist_mode 1 scan_en 0}
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] budgets.sdc]
