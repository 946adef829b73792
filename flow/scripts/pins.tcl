# ==============================================================================
# pins.tcl : pin order by edge, following the data flow
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set band    [expr {$core_y0 + $::env(MONITOR_BAND)}]

suppress_message PPL 70

# Bits of a bus in ascending order
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port matches $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads pins evenly over one edge between two coordinates, in list order:
# south to north on the west and east edges, west to east on the others.
proc place_edge {side pins from to} {
  global width height
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set layer [expr {$side in {west east} ? $::env(PIN_LAYER_H) : $::env(PIN_LAYER_V)}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $side {
      west  { set location [list 0.0 $track];     set size {0.096 0.024} }
      east  { set location [list $width $track];  set size {0.096 0.024} }
      south { set location [list $track 0.0];     set size {0.024 0.096} }
      north { set location [list $track $height]; set size {0.024 0.096} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------------------
# West, DSP samples
# ------------------------------------------------------------------------------

# Sample 0 at the south end of the transmit band, as the lanes run. tx_valid
# qualifies every sample and sits at the middle of the bus.
set samples [bus tx_data]
set west [concat [lrange $samples 0 63] tx_valid [lrange $samples 64 end]]
place_edge west $west [expr {$band + 1.0}] [expr {$core_y1 - 1.0}]

# ------------------------------------------------------------------------------
# East, core clock and DAC lanes
# ------------------------------------------------------------------------------

# core_clk enters at the middle of the edge, south of lane group 0. Each
# forwarded clock sits at the middle of its group's 32 data pins.
set clock_y [expr {$height / 2.0}]
place_edge east core_clk [expr {$clock_y - 0.3}] [expr {$clock_y + 0.3}]

set lane_from [expr {$clock_y + 2.0}]
set lane_span [expr {($core_y1 - 1.0 - $lane_from) / 4.0}]
foreach lane {0 1 2 3} {
  set data [bus dac_data$lane]
  set group [concat [lrange $data 0 15] dac_fclk$lane [lrange $data 16 31]]
  set from [expr {$lane_from + $lane * $lane_span}]
  place_edge east $group $from [expr {$from + $lane_span}]
}

# ------------------------------------------------------------------------------
# South, monitor ADC and scan
# ------------------------------------------------------------------------------

# The monitor pins face the frame buffer's write side at the south-west, east
# of the frame buffer macro. Scan pins follow towards the centre.
set monitor [concat mon_clk mon_rst_n [bus mon_data]]
place_edge south $monitor [expr {$core_x0 + 10.0}] [expr {$core_x0 + 28.0}]

set scan [concat scan_en scan_mode [bus scan_in] [bus scan_out]]
place_edge south $scan [expr {$core_x0 + 40.0}] [expr {$core_x0 + 54.0}]

# ------------------------------------------------------------------------------
# North, register port, resets and bias words
# ------------------------------------------------------------------------------

# The register port takes the west half above the register file. The bias
# words take the east half, nearer the estimator.
set register [concat cfg_clk cfg_rst_n reg_req reg_write [bus reg_addr] \
  [bus reg_wdata] [bus reg_rdata] reg_ack core_rst_n]
place_edge north $register [expr {$core_x0 + 2.0}] [expr {$width / 2.0 - 1.0}]

set bias [concat bias_strobe [bus bias_i] [bus bias_q] [bus bias_phase]]
place_edge north $bias [expr {$width / 2.0 + 1.0}] [expr {$core_x1 - 2.0}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

save_stage
