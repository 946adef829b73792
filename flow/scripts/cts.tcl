# ==============================================================================
# cts.tcl : clock gates, clock tree, lane and macro clocks
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage

set block [ord::get_db_block]
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Clock gates at their units' centroids
# ------------------------------------------------------------------------------

# Each gate goes to the centre of the flops that it drives, with its enable
# flop one row below it, so that the local trees start from the unit's middle.
# The lane gates stand in their drawn columns already.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[string match *u_cg_lane.u_icg [$gate getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set location [[$load getInst] getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
    incr count
  }
  if {$count == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set enable [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$enable ne "NULL"} {
    [$enable getInst] setLocation $x [expr {$y - $row_height}]
    [$enable getInst] setPlacementStatus PLACED
  }
  puts "clock gate [$gate getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] for $count loads"
}

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

# ------------------------------------------------------------------------------
# Register file clocks off the macro tree
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and hung on the
# nearest leaf of their own register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Forwarded clock replicas off the lane gates
# ------------------------------------------------------------------------------

# The tree builder crashes on the inverter that drives each forwarded clock
# pin, so each replica's first stage leaves its lane gate until the tree is
# built.
set replicas {}
foreach gate [$block getInsts] {
  if {![string match *u_cg_lane.u_icg [$gate getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[string match *u_fclk.u_delay [[$iterm getInst] getName]]} {
      lappend replicas [list $iterm $net]
      $iterm disconnect
    }
  }
}
if {[llength $replicas] != 4} {
  error "found [llength $replicas] forwarded clock replicas on the lane gates, expected 4"
}

# ------------------------------------------------------------------------------
# Lane gates off the tree
# ------------------------------------------------------------------------------

# Each lane gate is clocked by an inverter trunk of its own from the clock
# pin, built after the tree, so that both edges reach the east pins through
# the same stages.
set lane_gates {}
foreach gate [$block getInsts] {
  if {![string match *u_cg_lane.u_icg [$gate getName]]} continue
  set clock_pin [$gate findITerm CLK]
  lappend lane_gates [list $gate [$clock_pin getNet]]
  $clock_pin disconnect
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is far above M5 and M6, where the tree
# runs.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Lane gates drive their launch columns directly
# ------------------------------------------------------------------------------

# Each lane gate drives its 32 launch flops and the forwarded clock chain
# without a tree of its own, so that data and clock at the east pins leave the
# same gate output through paths of matched delay.
proc flatten_tree {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} continue
    set out_net "NULL"
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        set out_net [$out getNet]
      }
    }
    if {$out_net ne "NULL"} {
      incr removed [flatten_tree $out_net]
      foreach load [$out_net getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    incr removed
  }
  return $removed
}

set db [ord::get_db]
foreach gate [$block getInsts] {
  if {![string match *u_cg_lane.u_icg [$gate getName]]} continue
  set removed [flatten_tree [[$gate findITerm GCLK] getNet]]
  puts "[$gate getName]: $removed tree cells removed"
}

# ------------------------------------------------------------------------------
# Lane trunks
# ------------------------------------------------------------------------------

# An even number of equal inverters passes each edge through the same rising
# and falling stages, so the tree's slower fall at SS no longer skews the
# forwarded clock against its data. The stages stand evenly on the line from
# the clock pin to the gate. Lanes further from the pin get fewer stages,
# since their trunks carry more wire.
set trunk_master [$db findMaster $::env(LANE_TRUNK_CELL)]
if {$trunk_master eq "NULL" || [llength $::env(LANE_TRUNK_STAGES)] != 4} {
  error "lane trunk: need a master and four stage counts"
}
foreach entry $lane_gates {
  lassign $entry gate net
  regexp {g_lane\\\[([0-9])\\\]} [$gate getName] -> lane
  set stages [lindex $::env(LANE_TRUNK_STAGES) $lane]
  if {$stages % 2} {
    error "lane trunk: lane $lane needs an even number of stages"
  }
  set root_bterm [lindex [$net getBTerms] 0]
  if {$root_bterm eq ""} {
    error "lane trunk: [$gate getName] was not clocked from a pin"
  }
  set root_box [[lindex [$root_bterm getBPins] 0] getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [$gate getName]_trunk$stage
    set inverter [odb::dbInst_create $block $trunk_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    set fraction [expr {($stage + 1.0) / ($stages + 1)}]
    $inverter setLocation \
      [expr {int($root_x + ($gate_x - $root_x) * $fraction)}] \
      [expr {int($root_y + ($gate_y - $root_y) * $fraction)}]
    $inverter setPlacementStatus PLACED
    set net $out
  }
  $clock_pin connect $net
  puts "[$gate getName]: trunk of $stages [$trunk_master getName]"
}

foreach replica $replicas {
  lassign $replica iterm net
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Registers off the branching nets
# ------------------------------------------------------------------------------

# The tree builder leaves a few registers on nets that also feed further
# buffers, where they are clocked a stage or more ahead of the rest of their
# gate. Each moves to the nearest leaf net below it.
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)} [$inst getName]]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      lappend children $inst
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {![llength $children] || ![llength $registers]} continue

  set leaves {}
  foreach child $children {
    set out [[$child findITerm Y] getNet]
    set leaf 1
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves [list $child $out]
    }
  }
  if {![llength $leaves]} continue

  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $leaf 1]
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts "[[$iterm getInst] getName] from [$net getName] to [$best getName]"
    incr moved
  }
}
puts "$moved registers moved to leaf nets"

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# A macro clock pin loads as much as fifty flops. Each macro gets a buffer at
# its pins, and the macros that share a region of their gate's tree share a
# branch buffer, which taps the tree two levels above their nearest leaf. The
# branch arrives early by design, and the clock trim after global routing
# slows it to the flops' arrival.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc leaf_nets {net} {
  set leaves {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      set buffered 1
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    }
  }
  if {!$buffered} {
    return [list $net]
  }
  return $leaves
}

proc tap_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    return $net
  }
  return [input_net [$driver getInst]]
}

set groups {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
}

set branches {}
dict for {key iterms} $groups {
  lassign $key inst_name net_name
  set root [$block findNet $net_name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || $leaf eq $root} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set tap [tap_above [tap_above $nearest]]

  # The buffer stands just outside the macro's halo, beside its pins.
  set macro_box [[$block findInst $inst_name] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3000}]
  } else {
    set x [expr {[$macro_box xMax] + 3000}]
  }
  dict lappend branches [$tap getName] [list $iterms $x $pin_y $inst_name]
}

set index 0
set branch_index 0
set macro_master [$db findMaster $::env(CTS_MACRO_BUF)]
dict for {tap_name macros} $branches {
  set sum_x 0
  set sum_y 0
  foreach macro $macros {
    incr sum_x [lindex $macro 1]
    incr sum_y [lindex $macro 2]
  }
  set branch [odb::dbInst_create $block $macro_master clkbuf_macro_branch_$branch_index]
  set branch_net [odb::dbNet_create $block clknet_macro_branch_$branch_index]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [$block findNet $tap_name]
  [$branch findITerm Y] connect $branch_net
  $branch setLocation [expr {$sum_x / [llength $macros]}] [expr {$sum_y / [llength $macros]}]
  $branch setPlacementStatus PLACED
  incr branch_index

  foreach macro $macros {
    lassign $macro iterms x y inst_name
    set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$inst_name on clkbuf_macro_$index, branch [$branch getName] from $tap_name"
    incr index
  }
}
global_connect
detailed_placement

save_stage
