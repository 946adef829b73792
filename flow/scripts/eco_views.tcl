# ==============================================================================
# eco_views.tcl : one sign-off view per session for the ECO
# ==============================================================================

set eco_scripts [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

# The kit's ICG arcs carry the condition "(ENA) + (!ENA * SE)", under which
# OpenSTA passes no clock edge once scan mode ties SE high, so in shift mode
# every gated register would go untimed. Sign-off reads the sequential
# libraries without that condition, and so does this run-time copy.
proc eco_read_libraries {corner} {
  global libdir vts
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111

  set copies [file join $::env(FLOW_DIR) eco_liberty]
  file mkdir $copies
  foreach vt $vts {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz

    set name asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    set stream [open $libdir/$name]
    set text [read $stream]
    close $stream
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "$name: no ICG arc condition found to remove"
    }
    set stream [open $copies/$name w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copies/$name
  }
  foreach macro $::env(MACROS) {
    read_liberty $libdir/$macro.lib
  }
}

proc eco_define_scene {view corner} {
  set names $::env(MACROS)
  foreach lib [get_libs *_${corner}_*] {
    lappend names [get_name $lib]
  }
  define_scene $view -mode default -liberty $names
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# extract_parasitics annotates no scene of a session that defines scenes, and
# the timer then sees pin capacitance alone. It also rewrites the wires of
# almost every net it extracts, after which the detailed router reads about
# 700,000 violations in a clean routing. The database is therefore extracted
# in a session of its own, as sign-off does, and the SPEF is read into the
# view's scene.
proc eco_extract {view database} {
  set spef [file join $::env(FLOW_DIR) eco_$view.spef]
  set ::env(ECO_EXTRACT_DB)   $database
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::eco_scripts eco_extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner $view $spef
  return $spef
}

# Sign-off times with on-chip variation, recovery and removal checks and
# clock gating checks, all on propagated clocks.
proc eco_timing_settings {} {
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc eco_worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc eco_worst_endpoint {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [get_full_name [get_property $path endpoint]]
}

# Early and late rising arrival at every register clock pin, in ps
proc eco_clock_arrivals {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e6} continue
    dict set found [get_full_name $pin] [list $early $late]
  }
  return $found
}
