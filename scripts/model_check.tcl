# Block timing model against flat timing

set step $::env(MODEL_STEP)
set corner $::env(MODEL_CORNER)
set figures_file $::env(MODEL_FIGURES)
set result_file $::env(MODEL_RESULT)
set period $::env(MODEL_PERIOD)
file delete -force $result_file

# End the session with a verdict line that the summary can read
proc finish {verdict} {
  puts $verdict
  set channel [open $::result_file w]
  puts $channel $verdict
  close $channel
  exit [string match "* FAIL*" $verdict]
}

proc fail {reason} {
  finish "$::corner $::step FAIL: $reason"
}

proc progress {text} {
  puts "model check: $::corner $::step: $text"
}

# Check the inputs
if {$step eq "model"} {
  file delete -force $figures_file
  set inputs [list $::env(MODEL_LIB)]
} elseif {$step eq "flat"} {
  file delete -force $::env(MODEL_TABLE) $::env(MODEL_VALUES)
  set inputs [list $::env(MODEL_TOP_NETLIST) $::env(MODEL_TOP_SPEF) $::env(MODEL_BLOCK_NETLIST) \
    $::env(MODEL_BLOCK_SPEF) $figures_file {*}$::env(MODEL_LIBS)]
} else {
  fail "unknown step $step"
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "missing input $input"
  }
}

set_thread_count $::env(MODEL_THREADS)

# Take the worst of the path ends found
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Time inputs to their first registers and outputs from the clock, each side with no delay at the
# other ports, so that no path runs from port to port. Values are in ps against the clock pin.
proc time_ports {names} {
  set found {}
  set inputs [get_ports -quiet [lmap {name direction} $names { if {$direction ne "input"} continue; set name }]]
  set outputs [get_ports -quiet [lmap {name direction} $names { if {$direction ne "output"} continue; set name }]]

  if {[llength $inputs]} {
    set_input_delay 0 -clock clk $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      set late [worst_end [find_timing_paths -from $port -path_delay max]]
      set early [worst_end [find_timing_paths -from $port -path_delay min]]
      dict set found $name setup [expr {$late eq "" ? "none" : $::period - [get_property $late slack]}]
      dict set found $name hold [expr {$early eq "" ? "none" : -[get_property $early slack]}]
    }
    unset_input_delay -clock clk $inputs
  }

  if {[llength $outputs]} {
    set_output_delay 0 -clock clk $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      set late [worst_end [find_timing_paths -to $port -path_delay max]]
      set early [worst_end [find_timing_paths -to $port -path_delay min]]
      dict set found $name c2q_max [expr {$late eq "" ? "none" : [get_property $late arrival]}]
      dict set found $name c2q_min [expr {$early eq "" ? "none" : [get_property $early arrival]}]
    }
    unset_output_delay -clock clk $outputs
  }
  return $found
}

# Set the ideal boundary and the derates of the level constraints
# Ports get no driver, no slew and no budget, so that the model's arcs are read at a zero slew and
# the flat paths start and end at the pins themselves.
proc ideal_boundary {} {
  create_clock -name clk -period $::period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_transition 0 [all_inputs]
  set_load $::env(MODEL_LOAD) [all_outputs]
  lassign $::env(MODEL_DERATE) early late
  set_timing_derate -early $early
  set_timing_derate -late $late
}

if {$step eq "model"} {
  # Wrap the model in a netlist of its own
  read_liberty $::env(MODEL_LIB)
  set cell [get_lib_cells -quiet */$::env(MODEL_TOP)]
  if {![llength $cell]} {
    fail "no cell $::env(MODEL_TOP) in $::env(MODEL_LIB)"
  }
  set ports {}
  foreach pin [get_lib_pins $::env(MODEL_TOP)/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {![dict exists $ports $base] || [lindex [dict get $ports $base] 1] < $bit} {
        dict set ports $base [list $direction $bit]
      }
    } else {
      dict set ports $name [list $direction -1]
    }
  }
  set wrapper [file join [file dirname $figures_file] model_wrapper_$corner.v]
  file mkdir [file dirname $wrapper]
  set channel [open $wrapper w]
  puts $channel "module model_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name shape} $ports {
    lassign $shape direction msb
    puts $channel "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
  }
  puts $channel "  $::env(MODEL_TOP) u_block ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design model_wrapper

  # Derate the model as the chip's timing derates its own cells
  # The model's setup and hold arcs already hold the derates, which no cell derate changes, but its
  # clock-to-output arcs are nominal and take the derates here.
  ideal_boundary
  progress "wrapped $::env(MODEL_TOP) with [dict size $ports] ports and buses in $wrapper"

  # Time every pin of each group once
  set candidates {}
  foreach group $::env(MODEL_GROUPS) {
    set pins [get_ports -quiet ${group}*]
    if {![llength $pins]} {
      fail "no port of the model matches $group"
    }
    foreach port $pins {
      lappend candidates [get_full_name $port] [get_property $port direction]
    }
  }
  set times [time_ports $candidates]

  # Keep the scalar pins and the lowest and highest bit with an arc of each bus
  set chosen {}
  set buses {}
  foreach {name direction} $candidates {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set chosen $name $direction
      continue
    }
    set first [lindex [dict get $times $name] 1]
    if {$first ne "none"} {
      dict lappend buses $base [list $bit $name $direction]
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    foreach entry [list [lindex $bits 0] [lindex $bits end]] {
      dict set chosen [lindex $entry 1] [lindex $entry 2]
    }
  }

  # Write the model values of every pin, marking the ones that the table lists
  set channel [open $figures_file w]
  set count 0
  foreach group $::env(MODEL_GROUPS) {
    set measured 0
    foreach {name direction} $candidates {
      if {![string match ${group}* $name]} continue
      dict for {quantity value} [dict get $times $name] {
        puts $channel [list $name $direction $quantity $value [dict exists $chosen $name]]
        incr count
        if {$value ne "none"} {
          incr measured
        }
      }
    }
    if {!$measured} {
      fail "no port of $group has an arc in the model"
    }
  }
  close $channel
  finish "$corner model $count values of [expr {[llength $candidates] / 2}] ports in $figures_file"
}

# Link the top with the partitions' own netlist
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_BLOCK_NETLIST)
read_verilog $::env(MODEL_TOP_NETLIST)
link_design -hier $::env(MODEL_TOP)

# Read the parasitics of the top and of every partition instance
set block_names {}
foreach instance [get_cells -quiet -filter "ref_name =~ $::env(MODEL_BLOCK)*" *] {
  if {[get_property $instance is_hierarchical]} {
    lappend block_names [get_full_name $instance]
  }
}
if {![llength $block_names]} {
  fail "no instance of $::env(MODEL_BLOCK) in $::env(MODEL_TOP)"
}
read_spef $::env(MODEL_TOP_SPEF)
foreach name [lsort $block_names] {
  read_spef -path $name $::env(MODEL_BLOCK_SPEF)
}
# An output with no net (a spare gate's) has no wire to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section {}
set listed [dict create full 0 part 0]
set found [dict create]
set unannotated 0
set partial 0
set open_outputs 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section full
    dict set found full $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section part
    dict set found part $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "" || [llength [set pin [get_pins -quiet [string trim $line]]]] != 1} {
    fail "cannot read the annotation report at: [string trim $line]"
  } else {
    dict incr listed $section
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      incr open_outputs
    } elseif {$section eq "full"} {
      incr unannotated
    } else {
      incr partial
    }
  }
}
if {![dict exists $found full] || ![dict exists $found part]
    || [dict get $found full] != [dict get $listed full] || [dict get $found part] != [dict get $listed part]} {
  fail "cannot read the annotation report: [string range [string trim $annotation] 0 200]"
}
if {$unannotated || $partial} {
  fail "parasitics do not annotate $unannotated drivers fully and $partial in part"
}
progress "linked $::env(MODEL_TOP) with [llength $block_names] instances of $::env(MODEL_BLOCK), every driver annotated but $open_outputs outputs without a net (spare gates)"

# Time as the views were written
# The views hold test_mode at 0 as the flow mode that wrote them, and the partitions' SRAMs take
# their own derates as in the partition's constraints.
ideal_boundary
set_case_analysis 0 [get_ports test_mode]
lassign $::env(MODEL_SRAM_DERATE) early late
set sram_cells [get_lib_cells -quiet $::env(MODEL_SRAM_CELLS)]
if {![llength $sram_cells]} {
  fail "no SRAM cell $::env(MODEL_SRAM_CELLS)"
}
set_timing_derate -early -cell_delay $early $sram_cells
set_timing_derate -late -cell_delay $late $sram_cells

# Read the model's values and time the same ports
set channel [open $figures_file]
set model_values [split [string trim [read $channel]] "\n"]
close $channel
set names {}
foreach line $model_values {
  dict set names [lindex $line 0] [lindex $line 1]
}
set times [time_ports [dict get $names]]

# Compare every value, and list the chosen ones and every miss
set tolerance $::env(MODEL_TOLERANCE)
set channel [open $::env(MODEL_TABLE) w]
set every [open $::env(MODEL_VALUES) w]
set largest 0.0
set largest_at ""
set faults 0
foreach line $model_values {
  lassign $line name direction quantity model listed
  if {![dict exists $times $name $quantity]} {
    fail "no flat value of $name $quantity"
  }
  set flat [dict get $times $name $quantity]
  if {$model eq "none" && $flat eq "none"} {
    set difference "-"
    set result "pass"
  } elseif {$model eq "none" || $flat eq "none"} {
    set difference "-"
    set result "FAIL"
  } else {
    set difference [expr {$model - $flat}]
    set result [expr {abs($difference) > $tolerance ? "FAIL" : "pass"}]
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set largest_at "$name $quantity"
    }
    foreach value {model flat difference} {
      set $value [format %.2f [set $value]]
    }
  }
  set row [format "%-22s %-8s %-6s %10s %10s %10s  %s" $name $quantity $corner $model $flat $difference $result]
  puts $every $row
  if {$result eq "FAIL"} {
    incr faults
  } elseif {!$listed} {
    continue
  }
  puts $channel $row
}
close $channel
close $every
set summary [format "%d values of %d ports, largest difference %.2f ps at %s" [llength $model_values] \
  [dict size $names] $largest $largest_at]
progress $summary
if {$faults} {
  finish [format "%-6s %s  FAIL: %d values differ by more than %s ps or have no path on one side" $corner $summary \
    $faults $tolerance]
}
finish [format "%-6s %s  PASS" $corner $summary]
