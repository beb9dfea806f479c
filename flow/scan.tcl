source flow/setup.tcl

load_stage grid

# Scan flops
# SDFH and SDFL are DFFHQN and DFFLQN of the same drive behind a scan mux,
# and QN follows D in both, so the swap keeps every function. The scan
# flop has more pins, which swapMaster refuses, so it takes the old
# flop's name and nets instead. The chains are stitched once the flops
# have places.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan flops: $swapped"
if {[llength $plain] > 0} {
  puts "flops without a scan twin: [llength $plain]"
  puts [join $plain \n]
}

global_connect
save_stage scan
