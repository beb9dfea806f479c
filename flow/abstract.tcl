source flow/setup.tcl

read_db $build/final.odb

# Constraints for the timing view, without driving cells
# The timing model would count the clock port's driver into every arc.
# Each file of the mode is copied, so that those it sources come along.
set copies $build/abstract_sdc
file mkdir $copies
foreach path [glob [file dirname $mode_sdc]/*.sdc] {
  set source [open $path]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set copy [open $copies/[file tail $path] w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $copy
}

write_abstract_lef -bloat_occupied_layers $build/$level.lef

# Obstructions inside the die
# The M5 straps end 23 nm past the north and south edges, over the vias to
# the edge rails, so the blocked area of every layer grew by that much and
# shut the top out of the M5 pins there. The blockages of M3 to M6 are cut
# back to the die. The stubs themselves stand only at the straps, which
# the pins keep clear of.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set source [open $build/$level.lef]
set lines [split [read $source] \n]
close $source
set layer ""
set inside 0
set clipped {}
foreach line $lines {
  if {[regexp {^\s*OBS\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$inside && $layer in {M3 M4 M5 M6}
      && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
    set line [format "%s%s %s %s %s ;" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
      [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
  }
  lappend clipped $line
}
set target [open $build/$level.lef w]
puts -nonewline $target [join $clipped \n]
close $target
