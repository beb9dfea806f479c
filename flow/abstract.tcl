source flow/setup.tcl

read_db $build/place.odb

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
