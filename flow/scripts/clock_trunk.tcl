# Clock trunk and H-tree of the block

# Find the partitions' clock pins, which face each other across the spine in each column
set tap_x [dict create]
set upper_bottom 1e9
set lower_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> number
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict set tap_x [expr {$number % $ports_per_row}] [ord::dbu_to_microns $x]
  set box [$inst getBBox]
  if {$number < $ports_per_row} {
    set upper_bottom [expr {min($upper_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set lower_top [expr {max($lower_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_y [expr {($upper_bottom + $lower_top) / 2}]
set columns [lsort -integer [dict keys $tap_x]]
puts [format "clock: spine centre at y %.2f um, taps at x %s um" $spine_y [dict values $tap_x]]

# Give every sink of the core clock to the column whose tap is nearest
set sinks [dict create]
foreach pin [get_pins -of_objects [get_nets $scan_clock] -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set nearest [lindex $columns 0]
  foreach column $columns {
    if {abs($x - [dict get $tap_x $column]) < abs($x - [dict get $tap_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend sinks $nearest $pin
}
dict for {column pins} $sinks {
  puts "clock: column $column takes [llength $pins] sinks"
}

# Run the trunk north in the west margin and east along the spine to the root, a buffer each step
set root_x [expr {([dict get $tap_x [lindex $columns 0]] + [dict get $tap_x [lindex $columns end]]) / 2}]
set pin_y [ord::dbu_to_microns [[[$block findBTerm $scan_clock] getBBox] yMin]]
set corners [list [list $trunk_margin_x $pin_y] [list $trunk_margin_x $spine_y] [list $root_x $spine_y]]
set points {}
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
}
set points [linsert $points 0 [lindex $corners 0]]
set net [get_nets $scan_clock]
set index 0
foreach point $points {
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net -location $point \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr index
}
puts "clock: trunk of $index buffers from the pin to the root at x [format %.2f $root_x] um"

# Split the root into a west and an east branch, with a buffer each step on the way to the branch point
set half [expr {[llength $columns] / 2}]
set tap_nets {}
set column_locations [dict create]
foreach side {west east} group [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
  set pins {}
  foreach column $group {
    lappend pins {*}[dict get $sinks $column]
  }
  set branch_x [expr {([dict get $tap_x [lindex $group 0]] + [dict get $tap_x [lindex $group end]]) / 2}]
  set steps [expr {max(1, int(ceil(abs($branch_x - $root_x) / $trunk_step)))}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins \
    -location [list [expr {$root_x + ($branch_x - $root_x) / $steps}] $spine_y] -buffer_name clk_${side}_1 -net_name clk_${side}_1]
  for {set step 2} {$step <= $steps} {incr step} {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net \
      -location [list [expr {$root_x + ($branch_x - $root_x) * $step / $steps}] $spine_y] -buffer_name clk_${side}_$step -net_name clk_${side}_$step]
  }

  # Drive each column from its tap over the facing clock pins. The top's registers hang behind a
  # chain of delay buffers, which stands for the partitions' own trees, so that the tree below
  # it is balanced with the partitions' mean arrival rather than with their latest register.
  foreach column $group {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [dict get $sinks $column] \
      -location [list [dict get $tap_x $column] $spine_y] -buffer_name clk_tap$column -net_name clk_tap$column]
    set registers [lmap pin [dict get $sinks $column] {
      expr {[get_property [get_cells -of_objects $pin] ref_name] eq $partition_master ? [continue] : $pin}
    }]
    set location [list [dict get $tap_x $column] [expr {$spine_y + 2.0}]]
    set buffer [insert_buffer -buffer_cell $register_delay_cell -load_pins $registers -location $location \
      -buffer_name clk_head${column}_1 -net_name clk_head${column}_1]
    for {set step 2} {$step <= $register_delay_buffers} {incr step} {
      set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      set buffer [insert_buffer -buffer_cell $register_delay_cell -net $net -location $location \
        -buffer_name clk_head${column}_$step -net_name clk_head${column}_$step]
    }
    dict set column_locations $column $location
    lappend tap_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
}

# Keep the designed trunk, its buffers and the nets between them, as it stands through later repairs
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|west|east|tap|head)_?\d} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set input [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
    set_dont_touch $input
  }
}
