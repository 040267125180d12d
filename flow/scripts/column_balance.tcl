# Balance of the block's column trees with the partitions' registers
#
# The tree builder balances each column's tree below its chain of delay buffers on its own, so a
# column with few registers gets a shallower tree and its registers come earlier than the others'.
# The target of every column is the mean slow-corner arrival at the partitions' clock pins plus
# the partition's own mean arrival at its registers behind its clock pin, which the partition's
# views give, plus the level's offset. The clock tree stage adds or takes delay buffers from each column's chain until the
# mean arrival of its registers is within half a buffer's delay of the target, and sizes the
# chain's last buffer to come nearest. The routed repair sizes that buffer again on the
# extracted wires, which are faster than the estimates of the placed tree.

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {!$count} {
    error "clock: no arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc read_partition_clock {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_arrival_ps\s+([0-9.]+)} $text -> value]} {
    error "clock: no mean register arrival in $file"
  }
  return $value
}

# Target of the top's registers: the partitions' clock pins plus the partition's own mean, plus
# the level's offset
proc column_target {partition_clock_file {offset 0.0}} {
  global partition_master
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "name == clk"]
  if {![llength $pins]} {
    error "clock: no clock pin of a partition"
  }
  set inside [read_partition_clock $partition_clock_file]
  set target [expr {[mean_arrival $pins] + $inside + $offset}]
  puts [format "clock: partitions' clock pins at %.1f ps, their registers %.1f ps behind, target %.1f ps (offset %.1f)" \
    [mean_arrival $pins] $inside $target $offset]
  return $target
}

proc chain_delay {chain} {
  set first [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
  set last [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
  return [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
}

# Find each column's chain and registers in a built tree: the chain runs from the column's tap
# buffer through the delay buffers, and the registers are the sinks of the tree below it.
# Returns a dict of column to {chain registers}.
proc find_columns {} {
  set columns [dict create]
  foreach tap [get_cells clk_tap*] {
    if {![regexp {^clk_tap(\d)} [get_full_name $tap] -> column]} {
      continue
    }
    set chain {}
    set cell $tap
    while {1} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set next [lsearch -inline -all -glob [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        get_full_name [get_cells -of_objects $pin]
      }] clk_head*]
      if {[llength $next] != 1} {
        break
      }
      set cell [get_cells [lindex $next 0]]
      lappend chain $cell
    }
    if {![llength $chain]} {
      error "clock: no delay chain behind [get_full_name $tap]"
    }
    # Walk the tree below the chain through its buffers to the register clock pins
    set registers {}
    set nets [list [get_nets -of_objects [get_pins -of_objects [lindex $chain end] -filter "direction == output"]]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $load ref_name]]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
        } else {
          lappend registers $pin
        }
      }
    }
    dict set columns $column [list $chain $registers]
  }
  return $columns
}

# Size the last buffer of each column's chain to the cell that leaves its registers' mean
# arrival nearest the target
proc size_column_chains {columns target cells} {
  dict for {column entry} $columns {
    lassign $entry chain registers
    set buffer [lindex $chain end]
    set master [get_property $buffer ref_name]
    set before [expr {[mean_arrival $registers] - $target}]
    unset_dont_touch $buffer
    set best ""
    foreach cell $cells {
      replace_cell $buffer $cell
      set offset [expr {[mean_arrival $registers] - $target}]
      if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
        set best [list $cell $offset]
      }
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    puts [format "clock: column %s, %d registers behind %d delay buffers, the last %s (was %s), mean arrival %+.1f ps from the target (was %+.1f)" \
      $column [llength $registers] [llength $chain] [lindex $best 0] $master [lindex $best 1] $before]
  }
}

# Add or take delay buffers from each column's chain, then size its last buffer
proc balance_columns {partition_clock_file offset cells max_steps} {
  global register_delay_cell column_locations
  set target [column_target $partition_clock_file $offset]
  set columns [find_columns]
  dict for {column entry} $columns {
    lassign $entry chain registers
    for {set step 1} {$step <= $max_steps} {incr step} {
      set offset [expr {[mean_arrival $registers] - $target}]
      set delay [chain_delay $chain]
      if {abs($offset) <= $delay / 2 || ($offset > 0 && [llength $chain] < 2)} {
        break
      }
      if {$offset < 0} {
        # The chain's buffers are dont_touch, so the new one goes in front of the tree's loads
        set net [get_nets -of_objects [get_pins -of_objects [lindex $chain end] -filter "direction == output"]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set name clk_head${column}_[expr {[llength $chain] + 1}]
        set buffer [insert_buffer -buffer_cell $register_delay_cell -load_pins $loads \
          -location [dict get $column_locations $column] -buffer_name $name -net_name $name]
        set_dont_touch $buffer
        set_dont_touch $net
        lappend chain $buffer
      } else {
        set buffer [lindex $chain end]
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        unset_dont_touch $buffer
        unset_dont_touch $net
        remove_buffers [get_full_name $buffer]
        set chain [lrange $chain 0 end-1]
      }
      estimate_parasitics -placement
    }
    dict set columns $column [list $chain $registers]
  }
  size_column_chains $columns $target $cells
}
