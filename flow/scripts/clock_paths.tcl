# ==============================================================================
# clock_paths.tcl : clock arrivals and paths for the clock checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------------------

# SPEF names the extracted parasitics of the session's one corner. Without it
# the wires are estimated from placement.
proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "from [file tail $::env(SPEF)]"
  } else {
    estimate_parasitics -placement
    set source "estimated from placement"
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  return $source
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Arrivals of clock at pin, in ps after the clock edge that starts them, as a
# dict keyed by {source_edge transition side}. With network set, only arrivals
# in the propagated clock network count, otherwise only data arrivals. An ideal
# or missing clock gives an empty dict, never zeros.
proc arrivals {pin clock network} {
  set clock_object [sta::find_clock $clock]
  if {$clock_object eq "NULL"} {
    error "no clock $clock"
  }
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\((?:clock prop|clock ideal|genclk)\))?} \
              [$path tag] -> name mark kind]} {
            error "unparsed tag '[$path tag]' at [get_full_name $pin]"
          }
          if {$name ne $clock} continue
          if {$network ? $kind ne "(clock prop)" : $kind ne ""} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [$clock_object time $edge]) * 1e12}]
          set key [list $edge $transition $side]
          if {[dict exists $found $key]} {
            set time [tcl::mathfunc::$side $time [dict get $found $key]]
          }
          dict set found $key $time
        }
        $paths finish
      }
    }
  }
  return $found
}

# Earliest and latest arrival of one transition at the pin, whatever the edge
proc arrival_range {found transition} {
  set early {}
  set late  {}
  dict for {key time} $found {
    lassign $key edge pin_transition side
    if {$pin_transition ne $transition} continue
    if {$side eq "min"} {
      lappend early $time
    } else {
      lappend late $time
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Late less early arrival of the transitions that edge starts at the pin. Of
# rise and fall the smaller is taken, because the path's own transition there
# is not known.
proc arrival_spread {found edge} {
  set spreads {}
  foreach transition {rise fall} {
    if {[dict exists $found [list $edge $transition min]] &&
        [dict exists $found [list $edge $transition max]]} {
      lappend spreads [expr {[dict get $found [list $edge $transition max]] -
                             [dict get $found [list $edge $transition min]]}]
    }
  }
  if {![llength $spreads]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$spreads]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Pins of the latest path of clock to the pin, from the source on
proc path_pins {pin clock transition network} {
  set best {}
  set latest -1e30
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (\((?:clock prop|clock ideal|genclk)\))?} \
          [$path tag] -> name kind]} continue
      if {$name ne $clock || ($network ? $kind ne "(clock prop)" : $kind ne "")} continue
      if {[$path arrival] > $latest} {
        set latest [$path arrival]
        set best [lreverse [$path pins]]
      }
    }
    $paths finish
  }
  return $best
}

# Buffers and inverters on a path, which the netlist holds only in the
# forwarded clock chain until the clock tree is built
proc tree_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $cells]
}

# Leading pins that two paths from the same source share
proc common_prefix {first second} {
  set common {}
  foreach a $first b $second {
    if {$a ne $b} break
    lappend common $a
  }
  return $common
}
