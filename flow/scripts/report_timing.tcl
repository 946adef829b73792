# ==============================================================================
# report_timing.tcl : placed timing at one corner, by path group
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage
estimate_parasitics -placement

set corner [string tolower $::env(CORNERS)]
set report $::env(REPORT)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

tee -file $report -quiet [list puts "corner $corner"]
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_tns -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_tns -min}

# ------------------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------------------

# The clock groups are kept, and port and macro paths are split out of them.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*" *]]
group_path -name input  -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name macro_in  -to $macro_pins
group_path -name macro_out -from [get_cells -filter "ref_name =~ fakeregfile_*" *]

tee -file $report -append -quiet \
  {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report -append -quiet \
  {report_checks -path_delay min -group_path_count 5 -format end}
tee -file $report -append -quiet \
  {report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1}
tee -file $report -append -quiet \
  {report_checks -path_delay min -group_path_count 1 -digits 1}
tee -file $report -append -quiet \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
