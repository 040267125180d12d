# Global placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells

# Stop on endpoints that no constraint reaches
if {![check_setup -unconstrained_endpoints -verbose] && $stop_on_open_ends} {
  error "unconstrained endpoints"
}

# Stop on a macro outside the core, off the grid or over another
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$macro getName] is not fixed on the grid inside the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "[$macro getName] overlaps [$other getName]"
    }
  }
}
puts "place: [llength $macros] macros fixed inside the core"

# Hold the cell density low under the data edge during global placement, so that the
# hold buffers that repair adds under the pins later find room there
if {[info exists data_edge_density]} {
  lassign $data_edge_density depth limit
  set die [$block getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]
  set density_blockage [create_blockage -region [list [ord::dbu_to_microns [$die xMin]] [expr {$top - $depth}] \
    [ord::dbu_to_microns [$die xMax]] $top] -max_density $limit]
  puts "place: density held to $limit% in the top $depth um"
}

# Keep cells from under the given layer's straps during global placement: their via stacks
# down to the rails take most of the routing tracks there
set strap_blockages {}
if {[info exists strap_keepout]} {
  lassign $strap_keepout strap_layer_name strap_margin
  set strap_layer [[ord::get_db_tech] findLayer $strap_layer_name]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  # Merge the straps of each pair into one column
  set columns {}
  set gap [ord::microns_to_dbu 0.2]
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {[llength $columns] > 0 && $low <= [lindex $columns end 1] + $gap} {
      lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
    } else {
      lappend columns [list $low $high]
    }
  }
  set core [$block getCoreArea]
  foreach column $columns {
    lassign $column low high
    lappend strap_blockages [create_blockage -region [list [expr {[ord::dbu_to_microns $low] - $strap_margin}] \
      [ord::dbu_to_microns [$core yMin]] [expr {[ord::dbu_to_microns $high] + $strap_margin}] [ord::dbu_to_microns [$core yMax]]]]
  }
  puts "place: cells kept from under [llength $columns] columns of $strap_layer_name straps"
}

# Spread the cells with timing and routing in view
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# The density limit served global placement only: the detailed placer counts the taps under
# it as misplaced
if {[info exists density_blockage]} {
  odb::dbBlockage_destroy $density_blockage
}
foreach blockage $strap_blockages {
  odb::dbBlockage_destroy $blockage
}

# Report the utilization that the floorplan is held to
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization: cells %.1f um2, %.1f%% of the core outside the macros, %.1f%% with the macros counted" \
  $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
