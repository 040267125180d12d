# Fill, final netlist and DEF

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] routed.tcl]

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database, DEF and netlist before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells $fill_cells $::env(STAGE_OUTPUT).v
puts "saved $::env(STAGE_OUTPUT).v"

# Report the extracted timing at each corner
time_routed_wires
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $report
report_design_area
foreach corner {slow fast} {
  puts "timing at the $corner corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "worst paths in $report"
