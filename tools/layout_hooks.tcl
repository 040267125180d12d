# Router hooks of the layout flow

# Take out each hold buffer on a path under the setup target where the extracted wires leave the
# hold of every load over the hold target without it. Repair placed these buffers on estimated
# wires, and the routed repair keeps every buffer, so that it keeps the port buffers.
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
  foreach entry [lsort -real -index 0 $late] {
    set name [lindex $entry 1]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set setup [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    begin_trial
    remove_buffers $name
    set loads [get_pins -quiet -of_objects $input -filter "direction == input"]
    set hold [tcl::mathfunc::min {*}[lmap pin $loads {
      set value [get_property $pin slack_min]
      expr {$value eq "INF" ? 1e9 : $value}
    }]]
    set gain [tcl::mathfunc::min {*}[lmap pin $loads {
      set value [get_property $pin slack_max]
      expr {$value eq "INF" ? 1e9 : $value}
    }]]
    if {[llength $loads] > 0 && $hold >= $hold_target && $gain > $setup} {
      end_trial -keep
      incr removed
    } else {
      end_trial -undo
    }
  }
  puts "route: $removed of [llength $late] hold buffers on late paths taken out"
}
