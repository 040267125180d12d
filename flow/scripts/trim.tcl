# Last trims on the routed partition, under the constraints of every mode
#
# 1. The SRAM clocks are the latest sinks of the partition's tree. Each SRAM's clock gate takes
#    the given cell, and each buffer between the gate and the SRAM the given threshold, so that
#    the SRAM clocks come no later than the latest registers.
# 2. Each combinational cell on a path under the setup target takes the next faster threshold of the same size
#    where that lets the path's endpoint gain and leaves the hold slack through the cell over
#    the hold target. A threshold swap keeps the cell's footprint and pins, so only the resized
#    clock gates need legalizing and new wires.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]
source [file join [file dirname [info script]] routed.tcl]

set_routing_layers -signal M2-[lindex $routing_layers 1] -clock M2-[lindex $routing_layers 1]
set_dont_use $dont_use_cells
file mkdir $::env(REPORT_DIR)
add_pin_edge_strips

time_routed_wires
puts "trim: before"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Threshold suffixes from the slowest to the fastest
set thresholds {R L SL}

proc faster_master {master} {
  global thresholds
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} {
    return ""
  }
  set index [lsearch -exact $thresholds $vt]
  if {$index < 0 || $index == [llength $thresholds] - 1} {
    return ""
  }
  set faster $stem[lindex $thresholds [expr {$index + 1}]]
  if {![llength [get_lib_cells -quiet */$faster]]} {
    return ""
  }
  return $faster
}

# Clock arrival at the slow corner, without the timer's early and late split
proc sram_clock_report {title} {
  global sram_cells
  puts "trim: SRAM clock arrival, $title"
  foreach macro [get_cells -filter "ref_name =~ $sram_cells" *] {
    set pin [get_pins [get_full_name $macro]/clk]
    puts [format "trim:   %-18s %7.1f ps" [get_full_name $macro] [get_property $pin arrival_max_rise]]
  }
}

# 1. SRAM clock branches: walk back from each SRAM's clock pin to its clock gate
global_route -start_incremental
sram_clock_report "before"
set gates 0
set buffers 0
foreach macro [get_cells -filter "ref_name =~ $sram_cells" *] {
  set net [get_nets -of_objects [get_pins [get_full_name $macro]/clk]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match $sram_clock_gate_pattern $master]} {
      if {$master ne $sram_clock_gate_cell} {
        replace_cell $cell $sram_clock_gate_cell
        incr gates
      }
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem
    if {$master ne "$stem$sram_clock_threshold"} {
      replace_cell $cell $stem$sram_clock_threshold
      incr buffers
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
puts "trim: $gates SRAM clock gates resized, $buffers SRAM clock buffers given threshold $sram_clock_threshold"
sram_clock_report "after"

# 2. Threshold swaps on the paths under the setup target
proc trim_setup {setup_target hold_target rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $setup_target]
    if {![llength $paths]} {
      break
    }
    set round_swaps 0
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [get_property $cell ref_name]
        set faster [faster_master $master]
        if {$faster eq "" || [$inst isDoNotTouch]
            || [string match spare_* [get_full_name $cell]] || [string match clkbuf* [get_full_name $cell]]} {
          continue
        }
        set before [get_property $endpoint slack_max]
        replace_cell $cell $faster
        set after [get_property $endpoint slack_max]
        set hold [get_property $pin slack_min]
        if {$after > $before && ($hold eq "INF" || $hold >= $hold_target)} {
          incr round_swaps
        } else {
          replace_cell $cell $master
        }
      }
    }
    puts "trim: round $round, [llength $paths] endpoints under $setup_target ps, $round_swaps cells swapped"
    incr swapped $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  return $swapped
}

set swapped [trim_setup $trim_setup_target $trim_hold_target 3]
puts "trim: $swapped cells given a faster threshold"
keep_spare_masters
set violations [route_repaired]
remove_pin_edge_strips
stop_on_router_violations $violations

time_routed_wires
puts "trim: after"
sram_clock_report "routed"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

save_stage
