# ==============================================================================
# clock_trim.tcl : clock arrival trim by threshold voltage
# ==============================================================================

# The tree builder balances gated branches coarsely. The trim reads every
# sink's late arrival from the timer and slows early branches, top down, by
# moving their cells to a slower threshold voltage of the same footprint,
# which changes no placement and no wire. No branch is moved past the latest
# sink, so insertion delay does not grow. Each lane trunk moves by pairs of
# inverters, which keeps its rising and falling edges alike.

proc trim_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc trim_is_sink {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [$iterm isInputSignal]
  }
  return [expr {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc trim_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sinks below a net. Nodes are appended parent first to ::trim_nodes as
# {cells sinks}.
proc trim_walk {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[trim_is_sink $iterm]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match *u_cg_lane.u_icg_trunk0 [$inst getName]]} {
      lappend sinks {*}[trim_trunk $inst]
    } elseif {[trim_is_tree_cell $inst] && ![string match *u_cg_lane* [$inst getName]]} {
      set index [llength $::trim_nodes]
      lappend ::trim_nodes [list $inst {}]
      set below [trim_walk [trim_output_net $inst]]
      lset ::trim_nodes $index 1 $below
      lappend sinks {*}$below
    }
  }
  return $sinks
}

# A lane trunk ends at its gate, whose flops are its sinks.
proc trim_trunk {first} {
  set block [ord::get_db_block]
  regsub {_trunk0$} [$first getName] {} gate_name
  set gate [$block findInst $gate_name]
  set cells {}
  for {set stage 0} {[set inst [$block findInst ${gate_name}_trunk$stage]] ne "NULL"} {incr stage} {
    lappend cells $inst
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[trim_is_sink $iterm]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach {a b} $cells {
    lappend ::trim_nodes [list [list $a $b] $sinks]
  }
  return $sinks
}

# Next threshold voltage of a master, slower (step 1) or faster (step -1)
proc trim_step {master_name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch -exact $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

proc trim_late {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "clock trim: no pin $pin_name"
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF" || $late > 1e6} {
    error "clock trim: no arrival at $pin_name"
  }
  return $late
}

proc trim_read {sinks} {
  sta::worst_slack_cmd max
  set late [dict create]
  foreach sink $sinks {
    dict set late $sink [trim_late $sink]
  }
  return $late
}

# Worst hold slack of the design, in ps, which the timer keeps up to date
# incrementally
proc trim_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

proc trim_swap {cells step} {
  foreach cell $cells {
    replace_cell [$cell getName] [trim_step [[$cell getMaster] getName] $step]
  }
}

# Trims the tree below the clock port so that every sink's late arrival lies
# within window ps of the latest, and writes what it changed to report_file.
# Slacks are the worst over the session's scenes.
# Refresh, a command that annotates the parasitics again, runs before the
# arrivals are read after each pass. The trim needs parasitics that a cell
# swap leaves in place, such as those read from SPEF.
proc clock_trim {port window hold_floor report_file refresh} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock trim: no port $port"
  }
  set ::trim_nodes {}
  set all_sinks [lsort -unique [trim_walk [$bterm getNet]]]
  if {![llength $all_sinks]} {
    error "clock trim: no sinks below $port"
  }
  set original [dict create]
  foreach node $::trim_nodes {
    foreach cell [lindex $node 0] {
      dict set original $cell [[$cell getMaster] getName]
    }
  }

  set late [trim_read $all_sinks]
  set values [dict values $late]
  set upper [tcl::mathfunc::max {*}$values]
  set lower [expr {$upper - $window}]
  set first_low [tcl::mathfunc::min {*}$values]

  set report [open $report_file w]
  puts $report [format "sinks       %d, %d tree nodes" [llength $all_sinks] [llength $::trim_nodes]]
  puts $report [format "before      late arrivals %.1f to %.1f ps" $first_low $upper]
  puts $report [format "target      %.1f to %.1f ps" $lower $upper]
  set hold_start [trim_hold]
  puts $report [format "hold        %+.1f ps before, floor %+.1f ps" $hold_start $hold_floor]
  flush $report

  # Below the floor already, every move would be refused.
  set passes {1 2 3}
  if {$hold_start < $hold_floor} {
    puts $report "no trim: the worst hold slack is below the floor"
    set passes {}
  }
  foreach pass $passes {
    set moves 0
    set held 0
    foreach node $::trim_nodes {
      lassign $node cells sinks
      if {![llength $sinks]} continue
      set node_late [lmap sink $sinks {dict get $late $sink}]
      set low  [tcl::mathfunc::min {*}$node_late]
      set high [tcl::mathfunc::max {*}$node_late]
      set delta 0.0

      # Slower while the branch is early and its latest sink has room. The
      # added delay is read at one sink of the branch, and a move must leave
      # every hold slack at hold_floor ps or more.
      set probe [lindex $sinks 0]
      while {$low + $delta < $lower - 1.0} {
        if {[trim_step [[[lindex $cells 0] getMaster] getName] 1] eq ""} break
        set before [trim_late $probe]
        trim_swap $cells 1
        set step [expr {[trim_late $probe] - $before}]
        if {$step <= 0 || $high + $delta + $step > $upper} {
          trim_swap $cells -1
          break
        }
        if {[trim_hold] < $hold_floor} {
          trim_swap $cells -1
          incr held
          break
        }
        set delta [expr {$delta + $step}]
        incr moves
      }

      if {$delta != 0} {
        foreach sink $sinks {
          dict set late $sink [expr {[dict get $late $sink] + $delta}]
        }
      }
    }

    eval $refresh
    set late [trim_read $all_sinks]
    set values [dict values $late]
    puts $report [format "pass %d      %d moves, %d held back by hold, late arrivals %.1f to %.1f ps" \
      $pass $moves $held [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    flush $report
    if {$moves == 0} break
  }

  set changed 0
  dict for {cell master} $original {
    set now [[$cell getMaster] getName]
    if {$now ne $master} {
      incr changed
      puts $report [format "  %-52s %-24s %s" [$cell getName] $master $now]
    }
  }
  set last_low  [tcl::mathfunc::min {*}$values]
  set last_high [tcl::mathfunc::max {*}$values]
  puts $report [format "after       late arrivals %.1f to %.1f ps, %d cells changed" $last_low $last_high $changed]
  set sorted [lsort -real -index 1 [lmap sink $all_sinks {list $sink [dict get $late $sink]}]]
  puts $report "earliest sinks"
  foreach entry [lrange $sorted 0 9] {
    puts $report [format "  %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "latest sinks"
  foreach entry [lrange [lreverse $sorted] 0 9] {
    puts $report [format "  %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $report
  puts [format "clock trim: %.1f to %.1f ps before, %.1f to %.1f ps after, %d cells changed" \
    $first_low $upper $last_low $last_high $changed]
}
