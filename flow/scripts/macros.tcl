# ==============================================================================
# macros.tcl : register file macros placed along the monitor data flow
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set halo    $::env(MACRO_HALO)
set channel $::env(ACC_CHANNEL)

# ------------------------------------------------------------------------------
# Macros by master and instance name
# ------------------------------------------------------------------------------

set frame_buffer {}
set fft_delay    {}
set accumulators {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch -glob -- "[$master getName] $name" {
    "fakeregfile_64x64 *u_fbuf*"      { lappend frame_buffer $inst }
    "fakeregfile_32x46 *u_fft_delay*" { lappend fft_delay $inst }
    "fakeregfile_64x64 *u_acc*"       {
      regexp {u_acc(\d+)} $name -> index
      lappend accumulators [list $index $inst]
    }
    default { error "macro $name ([$master getName]) has no place in the floorplan" }
  }
}
if {[llength $frame_buffer] != 1 || [llength $fft_delay] != 1 || [llength $accumulators] != 8} {
  error "expected one frame buffer, one FFT delay and eight accumulators"
}
set accumulators [lmap pair [lsort -integer -index 0 $accumulators] {lindex $pair 1}]

proc size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Origins in y sit on a 2.16 um grid, where rows (0.27 um) and the M4 tracks
# of the macros' pins (0.048 um) line up.
proc on_row_grid {y} {
  return [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Accumulators, south-east
# ------------------------------------------------------------------------------

# Two rows of two facing pairs. In each pair the MY macro has its M4 pins on
# its east side and the R0 macro on its west side, both facing the channel
# that holds the pair's accumulate logic. Pairs stand back to back, and the
# east pair is flush with the core edge.
lassign [size [lindex $accumulators 0]] acc_w acc_h
set row_y [list $core_y0 [on_row_grid [expr {$core_y0 + $acc_h + $::env(MACRO_ROW_CHANNEL)}]]]

set east_r0 [expr {$core_x1 - $acc_w}]
set east_my [expr {$east_r0 - $channel - $acc_w}]
set west_r0 [expr {$east_my - 2.0 * $halo - $acc_w}]
set west_my [expr {$west_r0 - $channel - $acc_w}]

foreach row {0 1} {
  set y [lindex $row_y $row]
  set first [expr {4 * $row}]
  place [lindex $accumulators [expr {$first + 0}]] $west_my $y MY
  place [lindex $accumulators [expr {$first + 1}]] $west_r0 $y R0
  place [lindex $accumulators [expr {$first + 2}]] $east_my $y MY
  place [lindex $accumulators [expr {$first + 3}]] $east_r0 $y R0
}

# ------------------------------------------------------------------------------
# Frame buffer, south-west, and FFT delay, south centre
# ------------------------------------------------------------------------------

# The frame buffer is flush with the west and south edges, pins to the east.
# The FFT delay stands between it and the accumulators, pins to the west,
# where the read side and the first butterfly sit.
set fbuf [lindex $frame_buffer 0]
lassign [size $fbuf] fbuf_w fbuf_h
place $fbuf $core_x0 $core_y0 MY

set delay [lindex $fft_delay 0]
lassign [size $delay] delay_w delay_h
set delay_x [expr {round(($core_x0 + $fbuf_w + $west_my - $delay_w) / 2.0 / 0.054) * 0.054}]
place $delay $delay_x $core_y0 R0

# ------------------------------------------------------------------------------
# Halos and gaps
# ------------------------------------------------------------------------------

# An instance's halo box holds its margins on each side.
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat $accumulators $fbuf $delay] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The channel between the two accumulator rows and the gaps between pairs that
# stand back to back are too narrow for logic. Soft blockages keep the placer
# from crowding them while leaving room for repair buffers.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

soft_blockage $west_my [expr {$core_y0 + $acc_h}] $core_x1 [lindex $row_y 1]
soft_blockage [expr {$west_r0 + $acc_w}] $core_y0 $east_my [expr {[lindex $row_y 1] + $acc_h}]

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

set macros [concat $accumulators $fbuf $delay]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
    lappend illegal "[$inst getName] rotated by 90 degrees"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "%-28s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {[llength $illegal]} {
  error "illegal macro placement:\n[join $illegal \n]"
}

save_stage
