# ==============================================================================
# floorplan.tcl : core outline, rows and tracks from the netlist's area
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
define_scenes
read_constraints
check_constraints

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width on a grid of 8 sites and height on whole rows keep the flush macros on
# the placement and M5 track grids.
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set width     [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set width     [expr {round($width / 0.432) * 0.432}]
set height    [expr {round($width * $::env(CORE_ASPECT) / 0.27) * 0.27}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ------------------------------------------------------------------------------
# Rows and tracks
# ------------------------------------------------------------------------------

# The margin between die and core holds the outer rails' vias. At 2.16 um it
# keeps the core origin on the grid where rows and M4 tracks line up.
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage
