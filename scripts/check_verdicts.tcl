# Verdict lines shared by the own checks that run in OpenROAD

set failures 0
set checks 0
set check_failure "cannot read"

proc verdict {check pass figure} {
  global level failures checks
  incr checks
  if {$pass} {
    set word PASS
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%s %s %s: %s" $word $level $check $figure]
}

# A check that can't read or measure its input fails with the reason.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "$::check_failure: $message"
  }
}

proc finish {} {
  global level failures checks
  puts "$level: $checks checks, $failures failed"
  exit [expr {$failures > 0}]
}
