# Steps shared by the stages that repair or report the routed design

# Time the routed wires as extracted, each corner from the same file. Keep the parasitics
# where the router left a net open, which the next route closes.
proc time_routed_wires {} {
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_OUTPUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_OUTPUT).spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Legalize what the repair placed, fix the given instances where legalization left them, route
# again the nets that the repair touched, and return the file of the router's violations.
# Expects global_route -start_incremental before the repair.
proc route_repaired {{fixed {}}} {
  global place_pad routing_layers
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
  global_route -end_incremental
  check_placement -verbose
  set violations [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_drc.rpt]
  detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer [lindex $routing_layers 1] -verbose 1
  return $violations
}

# The design leaves a stage only without router violations
proc stop_on_router_violations {violations} {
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
}

# Size each port buffer on a path under the setup target to the given cell that leaves the most
# setup slack through it with its hold over the hold target, since the routed repair keeps the
# port buffers as they are
proc size_port_buffers {cells setup_target hold_target} {
  set resized 0
  foreach port [get_ports -filter "direction == input || direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set buffer [get_cells -of_objects $pin]
      set master [get_property $buffer ref_name]
      if {![string match BUF* $master] || [get_property $buffer is_hierarchical]
          || [[sta::sta_to_db_inst $buffer] isDoNotTouch]} {
        continue
      }
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      set slack [get_property $output slack_max]
      if {$slack eq "INF" || $slack >= $setup_target} {
        continue
      }
      set best [list $slack $master]
      foreach cell $cells {
        if {$cell eq $master} {
          continue
        }
        replace_cell $buffer $cell
        set trial [get_property $output slack_max]
        set hold [get_property $output slack_min]
        if {$trial > [lindex $best 0] && ($hold eq "INF" || $hold >= $hold_target)} {
          set best [list $trial $cell]
        }
      }
      replace_cell $buffer [lindex $best 1]
      if {[lindex $best 1] ne $master} {
        incr resized
      }
    }
  }
  puts "route: $resized port buffers resized for setup"
}
