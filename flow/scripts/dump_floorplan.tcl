# ==============================================================================
# dump_floorplan.tcl : floorplan and scan facts as text for the check
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set summary [open $::env(SUMMARY) w]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ------------------------------------------------------------------------------
# Starting utilization, from the floorplan database
# ------------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]

set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $summary [format "floorplan utilization %.2f" [expr {100.0 * $used / $core_area}]]

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

load_stage
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts $summary "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Signal pins by edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  puts $summary "pin [$bterm getName] $side [[$box getTechLayer] getName]"
}

# Macros with their halos, and any cell that entered a halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set margins {0 0 0 0}
  } else {
    set margins [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  puts $summary "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
    [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]\
    halo $margins"
}

set intruders 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [$macro getHalo] eq "NULL"} continue
  set box  [$macro getBBox]
  set halo [$macro getHalo]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
puts $summary "halo_intruders $intruders"

# Scan flops by the clock that reaches them, and flops left without a twin.
# Latches are the chains' lockups, counted below.
set domains [dict create]
set plain 0
foreach inst [all_registers -cells] {
  set master [get_property $inst ref_name]
  if {[string match fakeregfile_* $master] || [string match ICG* $master] || [string match DLL* $master]} continue
  if {![string match SDFH* $master]} {
    incr plain
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins [get_name $inst]/CLK] clocks] {get_name $clock}]]
  set domain [expr {[llength $clocks] ? [join $clocks +] : "none"}]
  dict incr domains $domain
}
dict for {domain count} $domains {
  puts $summary "scan_flops $domain $count"
}
puts $summary "plain_flops $plain"

# Scan chains traced back from each scan output through buffers, SI pins and
# lockup latches to the scan input that feeds them
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend scan_outputs [$bterm getName]
  }
}
set stitched [dict create]
foreach port [lsort -dictionary $scan_outputs] {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set lockups 0
  set source ""
  while {$source eq "" && $net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source undriven
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source [regsub -all {\s} $master _]
      break
    }
    if {[llength $flops] > 100000} {
      set source loop
      break
    }
  }
  if {$source eq ""} {
    set source unconnected
  }

  set clocks {}
  foreach flop $flops {
    dict set stitched [$flop getName] 1
    foreach clock [get_property [get_pins [$flop getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] ? [join $clocks +] : "none"}]
  set last_stage [expr {[llength $flops] && [regexp {sync_q\\?\[0\\?\]_reg$} [[lindex $flops end] getName]]}]
  puts $summary "scan_chain $index $source $clock [llength $flops] lockups $lockups ends_on_synchronizer $last_stage"
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
  }
}
puts $summary "unstitched_flops $unstitched"

# Supply pins without a net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $summary "unconnected_supply_pins $unconnected"

close $summary
