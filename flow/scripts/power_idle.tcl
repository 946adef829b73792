# ==============================================================================
# power_idle.tcl : idle against full-load standard-cell power at SS
# ==============================================================================

set ::env(CORNERS) SS
source [file join [file dirname [info script]] load.tcl]

set limit        [expr {[info exists ::env(IDLE_LIMIT)] ? $::env(IDLE_LIMIT) : 0.15}]
set min_coverage [expr {[info exists ::env(MIN_COVERAGE)] ? $::env(MIN_COVERAGE) : 0.98}]
set scope        $::env(VCD_SCOPE)
set failures     {}

proc fail {message} {
  global failures
  puts "POWER FAIL: $message"
  lappend failures $message
}

foreach window {FULL IDLE} {
  set file $::env(VCD_$window)
  if {![file isfile $file] || [file size $file] == 0} {
    puts "POWER FAIL: [string tolower $window] window $file is missing or empty"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_libraries
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lefs
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
define_scenes
read_constraints

if {[info exists ::env(SPEF)]} {
  if {![file isfile $::env(SPEF)]} {
    puts "POWER FAIL: no SPEF at $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "read from [file tail $::env(SPEF)]"

  # Nets that the SPEF misses keep pin loads only, which lowers the power.
  tee -variable spef_log -quiet report_parasitic_annotation
  set cells [llength [get_cells *]]
  if {![regexp {Found (\d+) unannotated drivers} $spef_log -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
  } else {
    puts "SPEF: $unannotated of some $cells drivers without parasitics"
    if {$unannotated > 0.01 * $cells} {
      fail "the SPEF leaves $unannotated drivers unannotated, over 1% of $cells cells"
    }
  }
} elseif {[info exists ::env(IN_DB)]} {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}
puts "parasitics: $parasitics"

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------

# report_power prints one row a group, with internal, switching, leakage and
# total power in watts.
proc power_rows {text} {
  set rows [dict create]
  foreach name {Sequential Combinational Clock Macro Pad Total} {
    set pattern "^$name\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)"
    if {![regexp -line $pattern $text -> internal switching leakage total]} {
      error "report_power has no $name row"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        error "report_power $name row has '$value'"
      }
    }
    dict set rows $name [list $internal $switching $leakage $total]
  }
  return $rows
}

proc window_power {window file} {
  global scope min_coverage

  tee -variable vcd_log -quiet [list read_vcd -scope $scope $file]
  puts [string trim $vcd_log]
  set annotated 0
  regexp {Annotated (\d+) pin activities} $vcd_log -> annotated
  if {$annotated == 0} {
    fail "$window window: read_vcd annotated no pin from $file (scope $scope)"
  }
  # Generated clocks show a period of zero here, so only the input clocks are
  # held to their SDC periods.
  foreach pattern {{VCD max time is zero} {clock \S+ pin (core|mon|cfg)_clk has no vcd transitions}
                   {clock (core|mon|cfg)_clk vcd period \S+ differs}} {
    if {[regexp -line "^.*$pattern.*$" $vcd_log line]} {
      fail "$window window: $line"
    }
  }

  tee -variable annotation -quiet report_activity_annotation
  set counts [dict create]
  foreach {-> origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    dict set counts $origin $count
  }
  if {![dict exists $counts unannotated] && ![dict exists $counts vcd]} {
    fail "$window window: cannot read report_activity_annotation"
    return {}
  }
  set from_vcd [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set coverage [expr {double($from_vcd) / max(1, $pins)}]
  puts [format "%s window: %d of %d pins annotated from the VCD (%.2f%%)" \
          $window $from_vcd $pins [expr {100.0 * $coverage}]]
  if {$coverage < $min_coverage} {
    fail [format "%s window: annotation coverage %.2f%% below %.2f%%" \
            $window [expr {100.0 * $coverage}] [expr {100.0 * $min_coverage}]]
  }

  tee -variable report -quiet {report_power -scene ss -digits 4}
  puts $report
  set rows [power_rows $report]

  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [lindex [dict get $rows $group] 3]}]
  }
  set rest [expr {[lindex [dict get $rows Total] 3] - [lindex [dict get $rows Macro] 3] \
                    - [lindex [dict get $rows Pad] 3]}]
  if {abs($cells - $rest) > 0.01 * $rest} {
    fail "$window window: group rows add up to $cells W, not $rest W"
  }
  if {$cells <= 0.0} {
    fail "$window window: standard-cell power is $cells W"
  }
  return [list $cells [lindex [dict get $rows Macro] 3] $annotated]
}

set full [window_power full $::env(VCD_FULL)]
set idle [window_power idle $::env(VCD_IDLE)]

# ------------------------------------------------------------------------------
# Ratio
# ------------------------------------------------------------------------------

if {[llength $full] && [llength $idle]} {
  lassign $full full_cells full_macros full_pins
  lassign $idle idle_cells idle_macros idle_pins
  if {$full_pins != $idle_pins} {
    fail "the windows annotate $full_pins and $idle_pins pins"
  }
  puts [format "full load  standard cells %8.3f mW  macros %8.3f mW" \
          [expr {1e3 * $full_cells}] [expr {1e3 * $full_macros}]]
  puts [format "idle       standard cells %8.3f mW  macros %8.3f mW" \
          [expr {1e3 * $idle_cells}] [expr {1e3 * $idle_macros}]]
  if {$full_cells > 0.0} {
    set ratio [expr {$idle_cells / $full_cells}]
    puts [format "idle / full standard-cell power at SS: %.4f (limit %.2f), parasitics %s" \
            $ratio $limit $parasitics]
    if {$ratio > $limit} {
      fail [format "idle power is %.1f%% of full load, above %.0f%%" \
              [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
    }
  }
}

if {[llength $failures]} {
  puts "POWER IDLE FAIL: [llength $failures] problem(s)"
  exit 1
}
puts "POWER IDLE PASS"
