# Detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]

# Route on the tracks and report what stays
file mkdir $::env(REPORT_DIR)
set violations [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer [lindex $routing_layers 1] -verbose 1

# Remove the partition's pin-edge strips, which only steer its own router
if {$level eq "partition"} {
  remove_pin_edge_strips
}

# Check antennas on the routed wires
check_antennas

save_stage
