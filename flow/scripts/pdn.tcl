# ==============================================================================
# pdn.tcl : M1/M2 rails, M5/M6 straps and macro grids
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars. Denser M5 straps over each
# macro reach every bar, and the core grid's M6 straps join them from above.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $::env(MACROS) -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Every supply pin on the grid
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/pdn_$net.rpt
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins without a net, such as [lrange $unconnected 0 4]"
}

save_stage
