# Timing repair on the routed design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] column_balance.tcl]
# Procedures that use the router's own commands
source $::env(LAYOUT_HOOKS)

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

# Stand each clock buffer of the given cells under the nearest M5 strap pair that runs over the
# whole cell, so that its current reaches the grid without running along the rails. A pair's
# centre stands strap_pair_half_pitch (dbu) left of its VDD strap's centre. Returns the buffers
# moved.
proc stand_clock_buffers_under_straps {masters} {
  global strap_pair_half_pitch
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set pair_centres {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend pair_centres [list [expr {([$box xMin] + [$box xMax]) / 2 - $strap_pair_half_pitch}] [$box yMin] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set centre [expr {$x + $width / 2}]
    set best ""
    foreach pair $pair_centres {
      lassign $pair pair_centre low high
      if {$low > $y || $high < $y + $height} {
        continue
      }
      if {$best eq "" || abs($pair_centre - $centre) < abs($best - $centre)} {
        set best $pair_centre
      }
    }
    if {$best eq ""} {
      continue
    }
    set new_x [expr {int(round(($best - $width / 2 - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
    if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_x == $x} {
      continue
    }
    $inst setLocation $new_x $y
    lappend moved $inst
  }
  puts "route: [llength $moved] clock buffers ($masters) stood under [llength $pair_centres] strap pairs"
  return $moved
}

# A level may aim the routed repair's setup, and the last round's hold, higher than the
# earlier repairs
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists last_hold_margin]} {
  set last_hold_margin $hold_margin
}

# Repair on the extracted wires, in two rounds, since the nets that a round moves are routed anew
foreach round {1 2} {
  puts "route: repair round $round"
  time_routed_wires
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # Repair the paths that miss, keeping the port buffers. The first round takes out the hold
  # buffers that late paths no longer need and sizes the port buffers itself.
  set round_hold_margin [expr {$round == 2 ? $last_hold_margin : $hold_margin}]
  global_route -start_incremental
  if {$round == 1 && $level eq "block"} {
    size_column_chains [find_columns] [column_target $::env(PARTITION_CLOCK) $column_target_offset] $column_trim_cells
  }
  if {$round == 1 && [info exists port_buffer_sizes]} {
    remove_spare_hold_buffers $eco_setup_margin $round_hold_margin
    size_port_buffers $port_buffer_sizes $eco_setup_margin $round_hold_margin
  }
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
  repair_timing -hold -skip_pin_swap -hold_margin $round_hold_margin
  keep_spare_masters

  # Where a level asks for it, the largest clock buffers move under the strap pairs in the
  # first round, after the last repair of the clock tree, and stay there
  set moved {}
  if {$round == 1 && [info exists clock_buffers_under_straps]} {
    set moved [stand_clock_buffers_under_straps $clock_buffers_under_straps]
  }
  set violations [route_repaired $moved]
}

if {$level eq "partition"} {
  remove_pin_edge_strips
}

stop_on_router_violations $violations

save_stage
