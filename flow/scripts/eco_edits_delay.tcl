# ==============================================================================
# eco_edits_delay.tcl : delay buffers below the accumulator clock gate
# ==============================================================================

# The accumulator gate's tree reaches u_acc.issue_power_q[6]_reg about 11 ps
# ahead of any other core_clk register at SS, which sets the skew. The
# registers of the earliest leaf nets below the gate get one delay buffer per
# net. Macro clock pins stay where they are, since they are the latest sinks.

set trim_gate   u_acc.u_cg_acc.u_icg
set trim_cell   BUFx2_ASAP7_75t_SL
set trim_leaves 2

proc trim_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets below net that drive register clock pins
proc trim_leaf_nets {net} {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[trim_is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[trim_leaf_nets [$output getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend found $net
  }
  return $found
}

proc eco_edits {} {
  global trim_gate trim_cell trim_leaves
  set gate [[ord::get_db_block] findInst $trim_gate]
  if {$gate eq "NULL"} {
    error "clock trim: no cell $trim_gate"
  }

  # Leaf nets by their earliest register
  set ranked {}
  foreach net [trim_leaf_nets [[$gate findITerm GCLK] getNet]] {
    set pins {}
    set iterms {}
    set earliest 1e30
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend pins $pin
      lappend iterms $iterm
      set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    }
    lappend ranked [list $earliest [$net getName] $pins $iterms]
  }

  set changed {}
  foreach leaf [lrange [lsort -real -index 0 $ranked] 0 [expr {$trim_leaves - 1}]] {
    lassign $leaf earliest name pins iterms
    set buffer eco_trim_[llength $changed]
    puts [format "clock trim: %s, %d registers from %.1f ps" $name [llength $pins] $earliest]
    insert_buffer -buffer_cell $trim_cell -load_pins $pins -buffer_name $buffer -net_name $buffer

    # insert_buffer appends a number to the names, so the buffer is found
    # as the new driver of a moved register.
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend changed [[$iterm getInst] getName]
      }
    }
  }
  return $changed
}
