# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT
# LEVEL is cqd_lane, cqd_bank or cqd_top, and OUT the folder for its results.
lassign $argv level out
set_thread_count 4

# libraries
# LVT comes first and gives the flops and clock gates, and SLVT is allowed for
# logic. The register files come last, since the first library sets the units.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeregfile_32x46.lib
read_liberty $nldm/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and the layout swaps every flop for SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_L SDF*}

# wires
set lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef [glob $lef/fakeregfile_*.lef] $lef/fakeram_256x64.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# sources
# The top takes the partitions as black boxes, which are synthesized apart.
read_rtl -top $level rtl/cqd_pkg.sv [glob rtl/common/*.sv]
switch $level {
    cqd_lane {
        read_rtl [glob rtl/lane/*.sv]
        set_reset_inputs {rst_n mbist_rst_n reg_rst_n reg_core_rst_n}
    }
    cqd_bank {
        read_rtl [glob rtl/bank/*.sv]
        set_reset_inputs {rst_n mbist_rst_n reg_rst_n reg_core_rst_n}
    }
    cqd_top {
        read_rtl -blackbox cqd_lane -blackbox cqd_bank [glob rtl/top/*.sv rtl/lane/*.sv rtl/bank/*.sv]
    }
}

# registers
# Every register of the RTL keeps its name, polarity and cell, so that
# equivalence and the layout's scan swap can go register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc
# Port budgets count from the registers' mean clock arrival, so no tree depth
# may be added at the ports.
set_clock_latency 0 [all_clocks]
# Synthesis aims 5% beyond the late derate of the constraints, which leaves
# room for what placement loses.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Wide fan-outs get their buffer trees here, so that the timing report shows
# them as built.
set_layout_estimate -figures {pin_trees 8}

synthesize -effort high -stages $out/stages

# results
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# cell counts
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    switch -glob $master {
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        fake* { dict incr counts macros }
    }
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
    puts $report "$name $value"
}
puts $report [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
close $report
