# Timing repair on the routed design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells
file mkdir $::env(REPORT_DIR)

# Give a buffer back to each port that meets logic directly, since repair may take one away
if {$buffer_ports} {
  set count 0
  foreach port [get_ports -filter "direction == input || direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    if {[llength $cells] && [lsearch -regexp -not [lmap cell $cells {get_property $cell ref_name}] {^BUF}] >= 0} {
      insert_buffer -buffer_cell $port_buffer_cell -net $net -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "route: $count ports given a buffer"
}

# The partition's routes keep off its pin-edge strips here too, as in the route stages
if {$level eq "partition"} {
  add_pin_edge_strips
}

# Repair on the extracted wires, in two rounds, since the nets that a round moves are routed anew
foreach round {1 2} {
  puts "route: repair round $round"

  # Time the routed wires as extracted, each corner from the same file
  # Keep the parasitics where the router left a net open, which the next route closes
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_OUTPUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_OUTPUT).spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # Repair the paths that miss, keeping the port buffers, and route again the nets that
  # the repair touched
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental
  check_placement -verbose
  set violations [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_drc.rpt]
  detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer [lindex $routing_layers 1] -verbose 1
}

if {$level eq "partition"} {
  remove_pin_edge_strips
}

# The design leaves this stage only without router violations
set count 0
set channel [open $violations]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr count
  }
}
close $channel
puts "route: $count router violations after the last detailed route"
if {$count > 0} {
  error "$count router violations after the last detailed route, listed in $violations"
}

save_stage
