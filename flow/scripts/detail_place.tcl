# Repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells

# Buffer the ports where the level owns them
if {$buffer_ports} {
  buffer_ports -buffer_cell $port_buffer_cell
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
keep_spare_masters
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Check that every cell and macro reaches both supply grids
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report placed timing at the slow corner
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_timing.rpt]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "worst paths in $report"

save_stage
