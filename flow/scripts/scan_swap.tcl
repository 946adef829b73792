# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops of the same drive
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# DFFHQN to SDFH
# ------------------------------------------------------------------------------

# Both cells hold the inverse of D and drive it on QN, so the swap keeps the
# function, and a chain threaded QN to SI inverts at every stage. Scan enable
# goes to every flop now. Scan in takes the flop's own D net until the chains
# are stitched, so that no pin floats and no new path appears.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }

  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $output
  [$scan findITerm SI]  connect $data
  [$scan findITerm SE]  connect $scan_enable
  lappend swapped $name
}

# ------------------------------------------------------------------------------
# No plain flop left
# ------------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan flops: [llength $swapped]"

global_connect

save_stage
