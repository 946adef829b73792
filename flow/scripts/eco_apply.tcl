# ==============================================================================
# eco_apply.tcl : functional patch into the routed database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]

set report [open $::env(ECO_REPORT) w]
proc line {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# The database keeps the brackets of escaped Verilog names escaped, and only
# a port's bus index without.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find {kind name} {
  set found [$::block find$kind [db_name $name]]
  if {$found eq "NULL"} {
    set found [$::block find$kind $name]
  }
  return $found
}

# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers

# ------------------------------------------------------------------------------
# Leaves of the new cones
# ------------------------------------------------------------------------------

# Leaves are register, clock gate and macro outputs, input ports and nets of
# the release whose cones the patch shares, which keep their names through
# the flow. Every other net of the patch is new.
set nets [dict create]
set missing {}
foreach leaf $eco_leaves {
  lassign $leaf name kind ref
  if {$kind eq "N"} {
    set net [find Net $ref]
    if {$net eq "NULL"} {
      lappend missing $ref
      continue
    }
  } elseif {$kind eq "R"} {
    set iterm [find ITerm $ref]
    if {$iterm eq "NULL"} {
      error "leaf $ref is not in the database"
    }
    set net [$iterm getNet]
  } else {
    set bterm [find BTerm $ref]
    if {$bterm eq "NULL"} {
      error "port $ref is not in the database"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "leaf $ref drives no net"
  }
  dict set nets $name $net
}
if {[llength $missing]} {
  error "nets of the release not in the database: [join $missing {, }]"
}

proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create $::block [db_name "eco.$name"]]
    if {$net eq "NULL"} {
      error "net eco.$name exists already"
    }
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

# ------------------------------------------------------------------------------
# New gates
# ------------------------------------------------------------------------------

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name "eco.$name"]]
  if {$inst eq "NULL"} {
    error "cell eco.$name exists already"
  }
  foreach {pin name} $pins {
    set net [patch_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# ------------------------------------------------------------------------------
# Endpoints to the new cones
# ------------------------------------------------------------------------------

set old_drivers {}
foreach endpoint $eco_endpoints {
  lassign $endpoint cell pin name
  set iterm [find ITerm "$cell/$pin"]
  if {$iterm eq "NULL"} {
    error "endpoint $cell/$pin is not in the database"
  }
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect [patch_net $name]
  lappend old_drivers $old
}
line "endpoints moved to new cones: [llength $eco_endpoints]"
line "gates added: [llength $added]"

# ------------------------------------------------------------------------------
# Sweep of dead gates
# ------------------------------------------------------------------------------

# A gate is dead when none of its outputs has a load. Registers, clock gates,
# macros and physical cells are never swept.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set swept {}
set queue {}
foreach net $old_drivers {
  lappend queue [driver_of $net]
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || [lsearch -exact $swept [$inst getName]] >= 0 || ![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  lappend swept [$inst getName]
  line [format "  swept    %-60s %s" [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch $net
    lappend queue [driver_of $net]
  }
}
line "gates swept: [llength $swept]"

# ------------------------------------------------------------------------------
# Placement of the new gates
# ------------------------------------------------------------------------------

# Each gate starts at the mean of the placed cells that it connects to, and
# gates that connect only to new gates follow in later passes.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend found [$cell getLocation]
      }
    }
  }
  return $found
}

set unplaced $added
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points [neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new gates have no placed neighbour"
}

# ------------------------------------------------------------------------------
# Timing repair of the new logic
# ------------------------------------------------------------------------------

# The patch's gates come from synthesis without wires, and some of them load
# nets of the release. As in the flow's repair stages, slew, capacitance and
# setup are repaired on placement parasitics with the flow's margins, but
# only on the patch: every cell of the start and every net whose pins the
# patch leaves alone is held. Cells that the repair adds take the ECO's
# prefix, as the new gates do.
set ::clock_tree_built 1
define_scenes
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
# While slew and capacitance are repaired, only the held cells that drive a
# net of the patch are held, because a buffer ahead of a held cell's input
# pin needs that pin free. The held cells' own nets stay held, so the
# repair cannot reach them otherwise. Setup repair then holds every cell of
# the start.
set held_insts {}
set held_drivers {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend held_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
        && [dict exists $touched [[$iterm getNet] getName]]} {
      $inst setDoNotTouch 1
      lappend held_drivers $inst
      break
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

estimate_parasitics -placement
line "before repair: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)
estimate_parasitics -placement
line "after repair: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# The repair may also take out or resize a new gate, so the new cells are
# counted again by name.
set repaired 0
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "eco.[$inst getName]"
    incr repaired
  }
  if {[string match eco.* [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
line "cells added by the repair: $repaired"

# Cells of the start are locked, so that only the new gates move. The new
# gates keep the flow's site on each side, as every cell has in the flow's
# legalization.
set padded {}
foreach inst $added {
  lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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

set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  line [format "  added    %-60s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set reroute {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend reroute $name
}
line "nets to route: [llength $reroute]"
foreach name $reroute {
  line "  net      $name"
}

set stream [open $::env(ECO_NETS) w]
puts $stream [join $reroute \n]
close $stream

write_def $::env(OUT_DEF)
save_stage
close $report
