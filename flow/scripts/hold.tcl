# Hold repair on the routed design under the constraints of every mode

# The routed repair before this stage times the functional mode alone, in which the scan hops
# between registers are not timed, so they keep the hold that the earlier repairs left them.
# This stage repairs hold under the flow's constraints, which time every mode.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]
source [file join [file dirname [info script]] routed.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells
file mkdir $::env(REPORT_DIR)

if {$level eq "partition"} {
  add_pin_edge_strips
}

time_routed_wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the hold of the paths under the target, then route again the nets that it touched
global_route -start_incremental
repair_timing -hold -skip_pin_swap -hold_margin $routed_hold_margin
keep_spare_masters
set violations [route_repaired]

if {$level eq "partition"} {
  remove_pin_edge_strips
}

stop_on_router_violations $violations

save_stage
