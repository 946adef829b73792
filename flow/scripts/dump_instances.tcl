# ==============================================================================
# dump_instances.tcl : instance boxes by unit for the layout picture
# ==============================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out   [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  if {[$master isBlock]} {
    set unit macro
  } elseif {![string match u_* $unit] && ![string match g_lane* $unit] && $unit ne "eco"} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}

close $out
