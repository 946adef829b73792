# ==============================================================================
# check_report.tcl : report lines and verdict of the own checks
# ==============================================================================

set report   [open $::env(REPORT) w]
set failures 0

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc fail {text} {
  global failures
  incr failures
  line "FAIL $text"
}

# The verdict line names the check that sourced this file.
proc finish {} {
  global report failures check_name
  line [expr {$failures ? "$check_name: $failures failures" : "$check_name: pass"}]
  close $report
  exit [expr {$failures ? 1 : 0}]
}
