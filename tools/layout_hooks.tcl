# Router hooks of the layout flow

# Take out each hold buffer on a path under the setup target where the extracted wires leave the
# hold of every load over the hold target without it. Where only some loads need it, a buffer of
# the same cell at the same place drives those loads alone, so that the late paths through the
# other loads no longer pass it. Repair placed these buffers on estimated wires, and the routed
# repair keeps every buffer, so that it keeps the port buffers.
proc load_slack {pins quantity} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {
    set value [get_property $pin $quantity]
    expr {$value eq "INF" ? 1e9 : $value}
  }]]
}

proc remove_spare_hold_buffers {setup_target hold_target} {
  set late {}
  foreach cell [get_cells -quiet hold*] {
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || ![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {$slack ne "INF" && $slack < $setup_target} {
      lappend late [list $slack [get_full_name $cell]]
    }
  }
  set removed 0
  set moved 0
  foreach entry [lsort -real -index 0 $late] {
    set name [lindex $entry 1]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set master [get_property $cell ref_name]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set setup [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    begin_trial
    remove_buffers $name
    set loads [get_pins -quiet -of_objects $input -filter "direction == input"]
    if {![llength $loads]} {
      end_trial -undo
      continue
    }
    set short {}
    foreach pin $loads {
      set value [get_property $pin slack_min]
      if {$value ne "INF" && $value < $hold_target} {
        lappend short $pin
      }
    }
    set branch 0
    if {[llength $short] && [llength $short] < [llength $loads]} {
      if {[catch {insert_buffer -buffer_cell $master -net $input -load_pins $short -location $location \
            -buffer_name ${name}_branch -net_name ${name}_branch_net}]} {
        end_trial -undo
        continue
      }
      set branch 1
    }
    if {[load_slack $loads slack_min] >= $hold_target && [load_slack $loads slack_max] > $setup} {
      end_trial -keep
      incr [expr {$branch ? "moved" : "removed"}]
    } else {
      end_trial -undo
    }
  }
  puts "route: $removed of [llength $late] hold buffers on late paths taken out, $moved moved onto the loads that need them"
}
