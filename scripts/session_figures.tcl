# Failures and figures of one timer session, read by the check's summary

proc fail {reason} {
  puts "FAIL $::session_name: $reason"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Every figure goes to one file, with its words parted by the separator.
# The summary takes the file as whole only once its last line, complete,
# is in.
proc open_figures {folder separator} {
  file mkdir $folder
  set ::figures [open $folder/figures.txt w]
  set ::figure_separator $separator
}

proc figure {args} {
  puts $::figures [join $args $::figure_separator]
  flush $::figures
}
