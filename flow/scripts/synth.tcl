# ==============================================================================
# synth.tcl : Yosys synthesis of titlis_iqc to ASAP7 cells
# ==============================================================================

yosys -import

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Liberty, slow corner
# ------------------------------------------------------------------------------

# The first threshold voltage in SYNTH_VT gives the flops and the tie cells.
set vt_first [lindex $::env(SYNTH_VT) 0]
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend cell_libs \
    $libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_lib $libdir/asap7sc7p5t_SEQ_${vt_first}VT_SS_nldm_220123.lib

# Kit cells that the RTL instantiates come from these too (ICG, SLVT buffers).
set kit_libs $cell_libs
if {"SL" ni $::env(SYNTH_VT)} {
  lappend kit_libs \
    $libdir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
}

set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $libdir/$macro.lib
}

foreach lib [concat $kit_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set area_args $liberty_args
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

read_slang --top $::env(DESIGN) --ignore-assertions --keep-hierarchy \
  {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Kit cells instantiated in the RTL must reach the netlist as they are.
setattr -set keep 1 t:ICG* t:*_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Generic synthesis, units kept apart
# ------------------------------------------------------------------------------

set synth_args [list -top $::env(DESIGN) -extra-map $::env(LCU_MAP)]
if {$::env(SYNTH_BOOTH)} {
  lappend synth_args -booth
}

synth -run :fine {*}$synth_args
synth -run fine: -noabc {*}$synth_args
opt -purge

# Registers take the names of the signals that they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constr_file $::env(SYNTH_DIR)/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $constr "set_load $::env(SYNTH_ABC_LOAD)"
close $constr

abc -D $::env(SYNTH_PERIOD) -constr $constr_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# ------------------------------------------------------------------------------
# Cells by unit, then one flat netlist
# ------------------------------------------------------------------------------

tee -q -o $::env(SYNTH_DIR)/stat_units.txt stat {*}$area_args

# Leaf cells by unit, from the module that holds them. Each instance has a
# module of its own, named after its path.
set units [dict create]
set pattern [format {\$%s\.(g_lane\[\d+\]\.u_\w+|u_\w+)} $::env(DESIGN)]
foreach cell [tee -q -s result.string select -list */t:*_ASAP7_75t_* */t:fakeregfile_*] {
  if {![regexp $pattern [lindex [split $cell /] 0] -> unit]} {
    set unit top
  }
  dict incr units $unit
}
set report [open $::env(SYNTH_DIR)/cells_by_unit.txt w]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %7d" $unit [dict get $units $unit]]
}
puts $report [format "%-24s %7d" total [tcl::mathop::+ {*}[dict values $units]]]
close $report

flatten
opt_clean -purge

# Mapped cells take names from the nets that they drive, so that paths in
# reports show their unit.
autoname

hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$vt_first H \
  -locell TIELOx1_ASAP7_75t_$vt_first L
insbuf -buf BUFx2_ASAP7_75t_$vt_first A Y

tee -q -o $::env(SYNTH_DIR)/check.txt check -assert -mapped
tee -q -o $::env(SYNTH_DIR)/stat.txt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
