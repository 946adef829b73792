# ==============================================================================
# eco.tcl : repair and edit round on the routed database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_views.tcl]

set start [clock seconds]

# One corner and one mode a session, as sign-off times them. With both corners
# loaded, the SDC's port budgets take a reference register that suits neither
# corner, and the forwarded clocks take the slow latency at the fast corner.
lassign [split $::env(ECO_VIEW) _] corner mode
set corner [string toupper $corner]
set view   [string tolower $corner]_$mode
set ::env(SDC_FILE) constraints/$mode.sdc
set ::clock_tree_built 1

set report [open $::env(REPORT_DIR)/eco.txt a]
proc line {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# A copy keeps its source's date, which would make the stage look stale.
proc pass_on {} {
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  file mtime $::env(OUT_DB) [clock seconds]
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

eco_read_libraries $corner
read_db $::env(IN_DB)
eco_define_scene $view $corner
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

# The SDC puts port budgets at the mean clock arrival, which needs the wires,
# so parasitics come first. They are read again after the SDC, because the
# timer keeps the reduced nets that the SDC's arrival queries built.
set spef [eco_extract $view $::env(IN_DB)]
read_constraints
read_spef -corner $view $spef
eco_timing_settings

set setup_before [eco_worst max]
set hold_before  [eco_worst min]
line "view $view: [file tail $::env(SDC_FILE)], [string tolower $corner] libraries, extracted"
line [format "  before   setup %+7.1f ps  hold %+7.1f ps  (%s, %s)" $setup_before $hold_before \
  [eco_worst_endpoint max] [eco_worst_endpoint min]]

set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
if {$setup_before >= 0 && $hold_before >= 0 && $edits eq ""} {
  line "  no round: no miss in this view and no edits"
  close $report
  pass_on
  exit
}

# The detailed router does not converge on a routed database read back: it
# finds violations in untouched wires that it is not allowed to rip up. A
# round is therefore routed only where ECO_ROUTE is 1, and otherwise the
# misses are recorded and left to sign-off.
if {$::env(ECO_ROUTE) != 1} {
  line "  not routed: ECO_ROUTE is 0, the misses of this view stand"
  close $report
  pass_on
  exit
}

# ------------------------------------------------------------------------------
# Edits and repair
# ------------------------------------------------------------------------------

remove_fillers

# Every pin of a net, with its cell's master and place, so that a net whose
# pins were reconnected, resized or moved differs after the round.
proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

set nets_before  [net_pins]
set cells_before [cells]
set arrivals_before [eco_clock_arrivals]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

keep_forwarded_paths

# The edit file defines eco_edits, which makes its changes and returns the
# names of the cells that it added or changed.
if {$edits ne ""} {
  source $edits
  set edited [eco_edits]
  line "  edits from [file tail $edits]: [join $edited {, }]"
}

if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
}
if {$hold_before < 0} {
  repair_timing -hold -hold_margin 0 -max_utilization $::env(MAX_UTILIZATION)
}

# ------------------------------------------------------------------------------
# Placement of new and changed cells
# ------------------------------------------------------------------------------

set cells_edited [cells]
set changed {}
dict for {name entry} $cells_edited {
  if {![dict exists $cells_before $name]} {
    lappend changed $name
    line "  added    $name [lindex $entry 0]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    lappend changed $name
    line "  resized  $name [lindex [dict get $cells_before $name] 0] to [lindex $entry 0]"
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_edited $name]} {
    line "  removed  $name [lindex $entry 0]"
  }
}

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# Nets whose pins were reconnected, resized or moved lose their wires, so that
# the router connects them again. Every other wire stays, and so do the guides
# of every net. The incremental global route gives new guides to the nets it
# rerouted and keeps the others.
set dirty {}
dict for {name pins} [net_pins] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  lappend dirty $name
}
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {![llength $dirty]} {
  line "  no net changed: the routed database is passed on"
  close $report
  pass_on
  exit
}
destroy_wires $dirty
line "  [llength $changed] cells added or resized, [llength $dirty] nets changed: [join $dirty {, }]"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco_$view.rpt

# The global router also takes the wires off every net that it saw change,
# so the nets to route are those left without wires.
proc unrouted_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend found [$net getName]
  }
  return $found
}
set unrouted [unrouted_nets]
set unguided {}
foreach name $unrouted {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
line "  [llength $unrouted] nets to route: [join $unrouted {, }]"
if {[llength $unguided]} {
  error "nets to route without guides: [join $unguided {, }]"
}

# The router reads every net that has wires as routed. Its first three
# iterations route only the nets without wires and leave the others as they
# are. From the fourth on it repairs violations, and may then rip up and
# reroute any net beside them, which needs that net's guides.
#
# On a routed database the router finds a routed net's pin from the wires in
# each work area, and stops with DRT-1231 where a register pin lies on a work
# area's edge with its wire on one side and its access points on the other.
# Such nets lose their wires as well, are routed globally again and the
# router runs again. A pin taken off and put back marks its net for the incremental
# global route.
proc access_failures {text} {
  set found {}
  foreach {match pin} [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $text] {
    set iterm [$::block findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$::block findBTerm [lindex [split $pin /] end]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net ne "NULL"} {
      lappend found [$net getName]
    }
  }
  return [lsort -unique $found]
}

set route_log $::env(REPORT_DIR)/drt_eco_$view.log
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $route_log [list detailed_route \
      -output_drc $::env(REPORT_DIR)/drc_eco_$view.rpt \
      -droute_end_iter $::env(DRT_END_ITER) \
      -save_guide_updates \
      -verbose 1]
  } message]
  if {!$failed} break
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set access [access_failures "$text\n$message"]
  if {![llength $access] || $attempt == 3} {
    error "detailed_route failed: $message"
  }
  line "  DRT-1231 on [join $access {, }]: wires destroyed, routed again"
  global_route -start_incremental
  destroy_wires $access
  foreach name $access {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}

set stream [open $route_log]
set text [read $stream]
close $stream
# Violations, time and memory of each iteration, from the router's own lines
foreach row [split $text \n] {
  if {[regexp {DRT-0195\] Start (\d+)} $row -> iteration]} continue
  if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $row -> count]} continue
  if {[info exists count] && [regexp {DRT-0267\].*elapsed time = (\S+), memory = (\S+) .*peak = (\S+)} \
      $row -> elapsed memory peak]} {
    line [format "  iteration %2d  %6d violations  %s  %.1f GB, peak %.1f GB" \
      $iteration $count $elapsed [expr {$memory / 1024.0}] [expr {$peak / 1024.0}]]
    unset count
  }
}
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
line [format "  detailed route: %s violations after the last iteration, %.1f min" \
  $violations [expr {([clock seconds] - $route_start) / 60.0}]]
if {$violations ne "0"} {
  error "the ECO round left $violations routing violations"
}

set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "nets left without wires: [join $unrouted {, }]"
}
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco_$view.rpt
save_stage

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

eco_extract $view $::env(OUT_DB)
line [format "  after    setup %+7.1f ps  hold %+7.1f ps  (%s, %s)" [eco_worst max] [eco_worst min] \
  [eco_worst_endpoint max] [eco_worst_endpoint min]]

# Clock arrivals at the registers on rerouted nets. The port budgets keep the
# reference registers chosen before the round.
set arrivals_after [eco_clock_arrivals]
foreach name $dirty {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $arrivals_before $pin] || ![dict exists $arrivals_after $pin]} continue
    lassign [dict get $arrivals_before $pin] early_before late_before
    lassign [dict get $arrivals_after $pin] early_after late_after
    line [format "  clock    %-44s early %6.1f to %6.1f ps  late %6.1f to %6.1f ps" \
      $pin $early_before $early_after $late_before $late_after]
  }
}
line [format "  run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $report
