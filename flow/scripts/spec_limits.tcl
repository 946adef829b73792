# ==============================================================================
# spec_limits.tcl : limits read from the specification's budget table
# ==============================================================================

# SPEC names another copy of the specification, as the test cases do.
set spec_file [expr {[info exists ::env(SPEC)] ? $::env(SPEC) :
  [file join [file dirname [info script]] .. .. doc specification.rst]}]

set stream [open $spec_file]
fconfigure $stream -encoding utf-8
set spec_text [read $stream]
close $stream

# The limit column of the budget row that starts with item, as a number. The
# signs are written as escapes, because a session reads this file in the
# system encoding.
proc spec_limit {item sign unit} {
  global spec_text spec_file
  set pattern "^[string map {. \\.} $item]\\s{2,}.*\\s$sign\\s*(\[0-9.,\]+)\\s*$unit\\s*$"
  if {![regexp -line $pattern $spec_text -> value]} {
    error "no limit for '$item' in $spec_file"
  }
  return [string map {, {}} $value]
}

proc spec_limit_max {item unit} {
  return [spec_limit $item \u2264 $unit]
}

proc spec_limit_window {item unit} {
  return [spec_limit $item \u00b1 $unit]
}

# The planned cell count of the area table
proc spec_planned_cells {} {
  global spec_text spec_file
  if {![regexp -line {^Standard cells, about ([0-9,]+) } $spec_text -> value]} {
    error "no planned cell count in $spec_file"
  }
  return [string map {, {}} $value]
}
