# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, with lockup latches
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

set max_length      1200
set lockup_master   [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master   [$db findMaster BUFx2_ASAP7_75t_R]

# Centre of a cell or a pin
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest core location to a pin, for its port buffer
proc beside_pin {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [center $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock net [$net getName] has no port within 64 cells"
}

# Scan flops in strips of the given height, alternating in x, so that each
# step of the chain is short. The strips run from the south or the north and
# start at the west or the east end, as the flips say.
proc serpentine {flops strip flip_x flip_y} {
  set sx [expr {$flip_x ? -1 : 1}]
  set sy [expr {$flip_y ? -1 : 1}]
  set y0 ""
  foreach flop $flops {
    set y [expr {$sy * [lindex [center $flop] 1]}]
    if {$y0 eq "" || $y < $y0} {
      set y0 $y
    }
  }
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {int(($sy * $y - $y0) / $strip)}]
    set along [expr {$row % 2 ? -$sx * $x : $sx * $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Scan flops by clock root and clock branch
# ------------------------------------------------------------------------------

# A branch is the net at the flops' clock pins, which is the root or one clock
# gate's output before the tree is built. The tree balances each branch, but
# not the latency between branches, so a chain crossing branches needs a
# lockup latch.
set branches [dict create]
set branch_root [dict create]
set flop_branch [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set branch [$clock getName]
  if {![dict exists $branch_root $branch]} {
    dict set branch_root $branch [clock_root $clock]
  }
  dict lappend branches $branch $inst
  dict set flop_branch $inst $branch
}

# Chains by clock, in the order of the scan ports
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk mon_clk cfg_clk}

dict for {branch root} $branch_root {
  if {$root ni $chain_clocks} {
    error "clock branch $branch comes from $root, which has no scan chain"
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Branches follow one another by nearest centroid, starting from the clock's
# first scan input pin. Each branch is laid out as a serpentine whose start is
# the nearest of its four corners to the end of the previous branch.
set orders [dict create]
foreach root [lsort -unique $chain_clocks] {
  set port  [$block findBTerm scan_in\[[lsearch $chain_clocks $root]\]]
  set point [center $port]

  set remaining {}
  set centroids [dict create]
  dict for {branch flops} $branches {
    if {[dict get $branch_root $branch] ne $root} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [center $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    dict set centroids $branch [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend remaining $branch
  }

  set order {}
  while {[llength $remaining]} {
    set branch [lindex [lsort -real -index 1 [lmap candidate $remaining {
      list $candidate [distance $point [dict get $centroids $candidate]]
    }]] 0 0]
    set remaining [lsearch -all -inline -not -exact $remaining $branch]

    set flops [dict get $branches $branch]
    set x0 ""; set y0 ""; set x1 ""; set y1 ""
    foreach flop $flops {
      lassign [center $flop] x y
      if {$x0 eq "" || $x < $x0} { set x0 $x }
      if {$x1 eq "" || $x > $x1} { set x1 $x }
      if {$y0 eq "" || $y < $y0} { set y0 $y }
      if {$y1 eq "" || $y > $y1} { set y1 $y }
    }
    set area  [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
    set strip [expr {max([ord::microns_to_dbu 1.0], int(2.0 * sqrt($area / [llength $flops])))}]

    set best ""
    foreach flip_x {0 1} {
      foreach flip_y {0 1} {
        set candidate [serpentine $flops $strip $flip_x $flip_y]
        set gap [distance $point [center [lindex $candidate 0]]]
        if {$best eq "" || $gap < $best_gap} {
          set best     $candidate
          set best_gap $gap
        }
      }
    }
    lappend order {*}$best
    set point [center [lindex $best end]]
  }
  dict set orders $root $order
}

# ------------------------------------------------------------------------------
# Cut into balanced chains
# ------------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, because the crossing
# check then sees a metastable flop at a port. Such a cut moves on to the next
# plain flop, and the last chain of a clock ends on its last plain flop.
proc first_stage {inst} {
  return [regexp {sync_q\\?\[0\\?\]_reg$} [$inst getName]]
}

set chains [dict create]
foreach root [lsort -unique $chain_clocks] {
  set indexes [lsearch -all -exact $chain_clocks $root]
  set order   [dict get $orders $root]
  set total   [llength $order]
  set count   [llength $indexes]
  set start   0
  foreach index $indexes {
    set position [lsearch -exact $indexes $index]
    set length [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
    set end [expr {$start + $length - 1}]
    if {$index == [lindex $indexes end]} {
      set end [expr {$total - 1}]
    }
    while {$end < $total - 1 && [first_stage [lindex $order $end]]} {
      incr end
    }
    if {[first_stage [lindex $order $end]]} {
      set plain $end
      while {$plain > $start && [first_stage [lindex $order $plain]]} {
        incr plain -1
      }
      set order [concat [lreplace $order $plain $plain] [list [lindex $order $plain]]]
    }
    dict set chains $index [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Scan inputs get a port buffer beside the pin, as buffer_ports gives every
# other input. It skipped them while they had no load.
set lockups 0
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set port [$block findBTerm scan_in\[$index\]]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  $buffer setLocation {*}[beside_pin $port]
  $buffer setPlacementStatus PLACED
  set source [odb::dbNet_create $block scan_in_buffer_${index}_y]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block scan_in\[$index\]]
  }
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $source

  set previous ""
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect

    # Lockup latch clocked by the launching flop, transparent while its clock
    # is low, so that the next branch may capture up to half a period late.
    if {$previous ne "" && [dict get $flop_branch $previous] ne [dict get $flop_branch $flop]} {
      set name   scan_lockup_${index}_[incr lockups]
      set latch  [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[center $previous]
      $latch setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D]   connect $source
      [$latch findITerm Q]   connect $output
      set source $output
    }

    $si connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $source
    }
    set previous $flop
  }

  # The RTL ties each scan output low through a buffer from a tie cell. That
  # buffer goes, and a port buffer beside the pin takes the last flop.
  set port [$block findBTerm scan_out\[$index\]]
  set port_net [$port getNet]
  set tie [$port_net getFirstOutput]
  if {$tie eq "NULL"} {
    error "scan_out\[$index\] has no driver"
  }
  set tie_inst [$tie getInst]
  if {[string match BUF* [[$tie_inst getMaster] getName]]} {
    set tie_driver [[[$tie_inst findITerm A] getNet] getFirstOutput]
    if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie_inst getName], which is not a tied buffer"
    }
    odb::dbInst_destroy $tie_inst
  } elseif {[string match TIELO* [[$tie_inst getMaster] getName]]} {
    $tie disconnect
  } else {
    error "scan_out\[$index\] is driven by [$tie_inst getName], not by a tie-off"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  $buffer setLocation {*}[beside_pin $port]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
}

global_connect

# ------------------------------------------------------------------------------
# Trace every chain back from its scan output
# ------------------------------------------------------------------------------

# The check reads the netlist as built, not the plan above: from each scan
# output through buffers, SI pins and lockup latches to a scan input port.
set traced [dict create]
set failures {}
set summary {}
foreach index [lsort -integer [dict keys $chains]] {
  set planned [dict get $chains $index]
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set cells {}
  set source ""
  while {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "undriven net [$net getName]"
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set cells [linsert $cells 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set cells [linsert $cells 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source "[$inst getName] ($master)"
      break
    }
    if {[llength $cells] > 2 * $max_length} {
      set source "a loop"
      break
    }
  }

  set flops {}
  set latches 0
  set clocks {}
  set wire 0
  set point [center [$block findBTerm scan_in\[$index\]]]
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      lappend flops $cell
      if {[dict exists $traced $cell]} {
        lappend failures "[$cell getName] is on chains [dict get $traced $cell] and $index"
      }
      dict set traced $cell $index
    } else {
      incr latches
    }
    lappend clocks [clock_root [[$cell findITerm CLK] getNet]]
    set wire [expr {$wire + [distance $point [center $cell]]}]
    set point [center $cell]
  }
  set wire [expr {$wire + [distance $point [center [$block findBTerm scan_out\[$index\]]]]}]
  set clocks [lsort -unique $clocks]
  set length [llength $flops]

  if {$source ne "scan_in\[$index\]"} {
    lappend failures "chain $index reaches $source instead of scan_in\[$index\]"
  }
  if {$length > $max_length} {
    lappend failures "chain $index holds $length flops, at most $max_length"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ne [lindex $chain_clocks $index]} {
    lappend failures "chain $index is clocked by [join $clocks {, }], planned [lindex $chain_clocks $index]"
  }
  if {$length && [first_stage [lindex $flops end]]} {
    lappend failures "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  if {$length != [llength $planned]} {
    lappend failures "chain $index traces $length flops, [llength $planned] were stitched"
  }

  set first [expr {$length ? [[lindex $flops 0] getName] : "-"}]
  set last  [expr {$length ? [[lindex $flops end] getName] : "-"}]
  lappend summary [format "%-5s  %-8s  %6d  %7d  %8.1f  %-s  %-s" $index [join $clocks +] $length \
    $latches [ord::dbu_to_microns $wire] $first $last]
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $traced $inst]} {
    incr unstitched
    if {$unstitched <= 5} {
      lappend failures "[$inst getName] is on no chain"
    }
  }
}
if {$unstitched > 5} {
  lappend failures "[expr {$unstitched - 5}] more flops are on no chain"
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-5s  %-8s  %6s  %7s  %8s  %-s  %-s" chain clock length lockups wire_um first last]
puts $report [join $summary \n]
puts $report "flops [dict size $traced], lockups $lockups, unstitched $unstitched"
close $report
puts [join $summary \n]

if {[llength $failures]} {
  puts [join $failures \n]
  error "scan chains fail [llength $failures] checks"
}
puts "scan chains: [dict size $chains], [dict size $traced] flops, $lockups lockup latches"

save_stage
