# ==============================================================================
# check_clock.tcl : core_clk insertion delay and skew at every sink
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
source [file join [file dirname [info script]] spec_limits.tcl]

set check_name check_clock
source [file join [file dirname [info script]] check_report.tcl]

set insertion_limit [spec_limit_max "core_clk insertion" ps]
set skew_limit      [spec_limit_max "core_clk skew" ps]

if {[llength $corners] != 1} {
  error "check_clock times one corner a session, CORNERS is '$corners'"
}

load_stage
set parasitics [load_parasitics]
line "corner      [string tolower $corners], parasitics $parasitics"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins and every clock pin of the macros, whose write clocks
# OpenSTA does not list as register clocks
set candidates [sta::all_registers -clock_pins]
set macro_pins 0
foreach master $::env(MACROS) {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        lappend candidates $pin
      }
    }
  }
}

# The edge on which a pin clocks a register or a check. A clock gate's clock
# pin drives a clock, so it is part of the tree and no sink.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" setup hold}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

set sinks    {}
set untreed  {}
set common   {}
set depth    0
foreach pin [lsort -unique $candidates] {
  set edge [active_edge $pin]
  if {$edge eq ""} continue
  set found [arrivals $pin core_clk 1]
  if {![dict size $found]} continue
  set name  [get_full_name $pin]
  set range [arrival_range $found $edge]
  set path  [path_pins $pin core_clk $edge 1]
  if {$range eq "" || ![llength $path]} {
    fail "sink $name: no $edge arrival of core_clk"
    continue
  }

  set buffers [tree_cells [lrange $path 0 end-1]]
  if {![llength $buffers]} {
    lappend untreed $name
  }
  set depth [expr {max($depth, [llength $buffers])}]

  # The gate of a sink is the last cell on its path that is neither a buffer
  # nor an inverter.
  set gate ungated
  foreach step [lrange $path 1 end-1] {
    set cell [[$step instance] liberty_cell]
    if {$cell ne "NULL" && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set gate [get_full_name [$step instance]]
    }
  }

  set common [expr {[llength $sinks] ? [common_prefix $common $path] : $path}]
  lappend sinks [list $name {*}$range $gate]
  if {[get_property [$pin instance] ref_name] in $::env(MACROS)} {
    incr macro_pins
  }
}

set flops [expr {[llength $sinks] - $macro_pins}]
line "sinks       [llength $sinks] clock pins of core_clk, $flops of flops and $macro_pins of macros"
if {[llength $sinks] == 0} {
  fail "no sink of core_clk found"
  finish
}

# A sink without a buffer between the pin and itself means that no tree is
# built, and its arrival says nothing about the tree.
if {[llength $untreed]} {
  fail "no clock tree: [llength $untreed] sinks without a clock buffer on their path, such as [lindex $untreed 0]"
  finish
}
line "tree        every sink behind a clock buffer, at most $depth buffers and inverters deep"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# OCV on the path that every sink shares is removed from the skew, as the
# timer removes it between any two registers.
set shared [lindex $common end]
set credit 0.0
set spreads {}
foreach edge {rise fall} {
  set spread [arrival_spread [arrivals $shared core_clk 1] $edge]
  if {$spread ne ""} {
    lappend spreads $spread
  }
}
if {[llength $spreads]} {
  set credit [tcl::mathfunc::min {*}$spreads]
}
line [format "shared      path to %s, %.1f ps of OCV removed from the skew" [get_full_name $shared] $credit]

set by_late  [lsort -real -decreasing -index 2 $sinks]
set by_early [lsort -real -increasing -index 1 $sinks]
set insertion [lindex $by_late 0 2]
set earliest  [lindex $by_early 0 1]
set skew      [expr {$insertion - $earliest - $credit}]

foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set text [format "%-11s %6.1f ps  limit %s ps" $figure $value $limit]
  if {$value > $limit} {
    fail $text
  } else {
    line "$text  pass"
  }
}
line [format "late spread %6.1f ps  late arrivals only, for reference" \
  [expr {$insertion - [lindex [lsort -real -increasing -index 2 $sinks] 0 2]}]]

# ------------------------------------------------------------------------------
# Worst sinks and gates
# ------------------------------------------------------------------------------

line "latest sinks, late arrival"
foreach sink [lrange $by_late 0 9] {
  lassign $sink name early late gate
  line [format "  %6.1f ps  %s  (%s)" $late $name $gate]
}
line "earliest sinks, early arrival"
foreach sink [lrange $by_early 0 9] {
  lassign $sink name early late gate
  line [format "  %6.1f ps  %s  (%s)" $early $name $gate]
}

set gates [dict create]
foreach sink $sinks {
  lassign $sink name early late gate
  if {[dict exists $gates $gate]} {
    lassign [dict get $gates $gate] count low high
    dict set gates $gate [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
  } else {
    dict set gates $gate [list 1 $early $late]
  }
}
line "by gate     sinks   early    late"
foreach gate [lsort [dict keys $gates]] {
  lassign [dict get $gates $gate] count low high
  line [format "  %-40s %6d  %6.1f  %6.1f" $gate $count $low $high]
}

finish
