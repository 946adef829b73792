# ==============================================================================
# eco_vt.tcl : setup repair of the ECO's new gates by threshold voltage
# ==============================================================================

# The apply step repairs the new logic on placement parasitics, which read
# the routed result too well: run r13's first sign-off missed setup by
# 43.8 ps at SS on one counter bit, through six new gates behind the address
# decode. A cell of the kit keeps its footprint and pins across R, L and SL,
# so a new gate can be swapped to a faster flavor on the routed database
# without touching a wire. In one view a session (ECO_VIEW), with extracted
# parasitics, the worst path is taken while it misses ECO_VT_MARGIN, and
# every new gate (eco.*) on it that is not yet SL is swapped to SL. Release
# cells change only as drivers of a slew miss below. A view whose setup
# still misses, or whose hold misses, fails the stage.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_views.tcl]

lassign [split $::env(ECO_VIEW) _] corner mode
set corner [string toupper $corner]
set view   [string tolower $corner]_$mode
set ::env(SDC_FILE) constraints/$mode.sdc
set ::clock_tree_built 1
set margin $::env(ECO_VT_MARGIN)

set report [open $::env(ECO_REPORT) a]
proc line {text} {
  puts $::report $text
  flush $::report
  puts $text
}

eco_read_libraries $corner
read_db $::env(IN_DB)
eco_define_scene $view $corner
set block [ord::get_db_block]
set spef [eco_extract $view $::env(IN_DB)]
read_constraints
read_spef -corner $view $spef
eco_timing_settings

set setup_before [eco_worst max]
set hold_before  [eco_worst min]
line "view $view: [file tail $::env(SDC_FILE)], [string tolower $corner] libraries, extracted"
line [format "  before   setup %+7.1f ps  hold %+7.1f ps  (%s)" $setup_before $hold_before \
  [eco_worst_endpoint max]]

# The SL twin of a new gate on the path, or nothing
proc faster_twin {inst} {
  if {![string match eco.* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    error "$master on [$inst getName] has no library cell $twin"
  }
  return $twin
}

set swapped 0
set rounds 0
while {[eco_worst max] < $margin} {
  incr rounds
  if {$rounds > 500} {
    error "more than 500 rounds of swaps"
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set done {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $done [$inst getName]] >= 0} continue
    set twin [faster_twin $inst]
    if {$twin eq ""} continue
    set from [[$inst getMaster] getName]
    if {![replace_cell $cell $twin]} {
      error "replace_cell refused $twin on [$inst getName]"
    }
    lappend done [$inst getName]
    line [format "  swapped  %s %s to %s (path to %s, %+.1f ps)" [$inst getName] $from $twin $endpoint $slack]
    incr swapped
  }
  if {![llength $done]} {
    line [format "  no new gate left to swap on the path to %s (%+.1f ps)" $endpoint $slack]
    break
  }
}

# A pin over its slew limit, on wires that the patch changed, has its net's
# driver swapped to the next faster flavor, which keeps every wire as well.
# Run r16's first sign-off found one: a lane flop's QN, which had driven a
# swept inverter beside it, reached its new gate 326 ps slow at SS.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach row [split $text \n] {
    if {[string match "*VIOLATED*" $row]} {
      lappend pins [lindex $row 0]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] slew violations, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc next_flavor {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

set slew_swaps 0
for {set round 0} {[llength [set violators [slew_violators]]] > 0} {incr round} {
  if {$round > 20} {
    error "slew misses left after 20 rounds: [join $violators {, }]"
  }
  foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set patched [string match eco.* [$inst getName]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match eco.* [get_full_name [get_cells -of_objects $load]]]} {
        set patched 1
      }
    }
    if {!$patched} {
      error "slew miss at $name on a net that the patch leaves alone"
    }
    set from [[$inst getMaster] getName]
    set twin [next_flavor $from]
    if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
      error "slew miss at $name: no faster flavor of $from on [$inst getName]"
    }
    if {![replace_cell $cell $twin]} {
      error "replace_cell refused $twin on [$inst getName]"
    }
    line [format "  swapped  %s %s to %s (slew at %s)" [$inst getName] $from $twin $name]
    incr slew_swaps
  }
}
line "  slew     $slew_swaps drivers swapped"

set setup_after [eco_worst max]
set hold_after  [eco_worst min]
line [format "  after    setup %+7.1f ps  hold %+7.1f ps  (%s); %d gates swapped to SL" \
  $setup_after $hold_after [eco_worst_endpoint max] $swapped]
close $report

if {$setup_after < 0 || $hold_after < 0} {
  error "view $view misses after the swaps: setup $setup_after ps, hold $hold_after ps"
}
write_db $::env(OUT_DB)
