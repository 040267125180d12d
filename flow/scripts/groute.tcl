# Global route and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

# Keep the block's wires out of the partitions below the top layer, but for a strip along
# their edges on the layers of their pins
if {$level eq "block"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    foreach {layer margin} $partition_route_margins {
      set margin [ord::microns_to_dbu $margin]
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
    }
  }
}

# Keep the partition's own wires off a strip along its pin edges, where the block's router
# lands its vias onto the pins (taken away after detailed routing)
if {$level eq "partition"} {
  add_pin_edge_strips
}

# Run one global route and count the gcell edges that it leaves over the adjusted capacity.
# A route that finds none stores no markers and leaves the earlier route's in place, so those
# go first.
proc counted_route {label args} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route {*}$args
  set category [$block findMarkerCategory "Global route"]
  set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "route: $edges gcell edges over the adjusted capacity after $label"
  return $edges
}

# Route on gcells
file mkdir $::env(REPORT_DIR)
set congestion [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_congestion.rpt]
counted_route "the first global route" -congestion_report_file $congestion -verbose

# Repair on the routed wires, twice, since the nets that the first round moves take new routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
foreach round {1 2} {
  puts "route: repair round $round"
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
  keep_spare_masters
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  set overflow_edges [counted_route "repair round $round" -end_incremental -congestion_report_file $congestion]
}
check_placement -verbose

# Where a level asks for it and the repair rounds left edges over, route the repaired placement
# afresh, since the incremental routes keep the first route's detours around the cells that
# repair moved. A route afresh can also leave edges over where the incremental one left none.
if {$reroute_after_repair && $overflow_edges > 0} {
  set overflow_edges [counted_route "the route afresh" -congestion_report_file $congestion -verbose]
}

# Where edges are still over, spread the cells around them and route again
# Each round pads the movable cells within reach of an edge over by a few sites on both sides,
# places them again and reroutes incrementally, so that their pins and wires share the edge's
# neighbours. An edge that stays over gets a wider reach and pad in the next round, since the
# same pad on the same cells moves nothing.
proc spread_around_overflow {reach pad} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  set reach [ord::microns_to_dbu $reach]
  set boxes {}
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend names [$inst getName]
        break
      }
    }
  }
  if {![llength $names]} {
    return 0
  }
  set cells [get_cells $names]
  global_route -start_incremental
  set_placement_padding -instances $cells -left $pad -right $pad
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  return [llength $names]
}

for {set round 1} {$round <= $overflow_relief_rounds && $overflow_edges > 0} {incr round} {
  set spread [spread_around_overflow [expr {$overflow_relief_reach * $round}] [expr {$overflow_relief_pad * $round}]]
  puts "route: $spread cells spread around the edges over"
  if {$spread == 0} {
    break
  }
  set overflow_edges [counted_route "spreading round $round" -end_incremental -congestion_report_file $congestion]
  check_placement -verbose
}

# Detailed routing starts only from a global route with no overflow
if {$overflow_edges > 0 && $stop_on_overflow} {
  error "$overflow_edges gcell edges over the adjusted capacity before detailed routing"
}

# Check antennas on the global routes
check_antennas

# Report the routed timing at each corner
estimate_parasitics -global_routing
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
report_worst_slack -min -digits 1
puts "worst paths in $report"

save_stage
