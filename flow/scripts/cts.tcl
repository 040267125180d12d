# Clock tree and timing repair

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells

# Estimate clock wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from the clock pin, gated branches balanced with the registers. The block's
# trunk, H-tree and register chains are built by hand, and its trees start below the chains.
if {$level eq "block"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  source [file join [file dirname [info script]] column_balance.tcl]
  set tree_nets [concat [lmap net $tap_nets {get_full_name $net}] $other_clock_nets]
  clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
}
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
set_placement_padding -global -left 0 -right 0

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$level eq "block"} {
  balance_columns $::env(PARTITION_CLOCK) $column_target_offset $column_trim_cells $column_balance_steps
}

# Report the tree at each corner, with the arrival at each partition's clock pin
foreach corner {slow fast} {
  puts "clock tree at the $corner corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
  if {$level eq "block"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "name == clk"] {
      report_arrival -scene $corner -digits 1 $pin
    }
  }
}

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# Recover the setup that hold buffers on shared paths took, keeping those buffers
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
keep_spare_masters
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Report the repaired timing at each corner
estimate_parasitics -placement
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
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
puts "worst paths in $report"

save_stage
