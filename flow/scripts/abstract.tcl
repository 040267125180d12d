# Partition abstract and timing view

# Read the constraints without the ports' driving cells, which a view would count into every arc
set port_drivers 0
source [file join [file dirname [info script]] load.tcl]
set folder [file dirname $::env(STAGE_OUTPUT)]

# Write the abstract with the shapes grown until they merge. An abstract with every used layer
# blocked whole also covers the pins, and the top's wires into them then short with it.
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_factor $abstract_bloat_factor [file join $folder $::env(DESIGN).lef]
}

# Time this corner from extracted wires, the port budgets from the built tree
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# Write the partition's mean slow-corner clock arrival at its registers and SRAMs behind its clock
# pin, at which the top's clock tree aims the top's own registers
if {$level eq "partition" && $::env(VIEW_CORNER) eq "ss"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at the registers"
  }
  set channel [open [file join $folder $::env(DESIGN)_clock.txt] w]
  puts $channel "# Written by the flow's abstract stage from the routed partition, slow corner, late derate"
  puts $channel [format "mean_register_arrival_ps %.1f" [expr {$total / $count}]]
  puts $channel "registers $count"
  close $channel
  puts [format "clock: mean arrival %.1f ps at %d register and SRAM clock pins" [expr {$total / $count}] $count]
}

# Write this corner's view
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) \
  [file join $folder $::env(DESIGN)_$::env(VIEW_CORNER).lib]
puts "abstract and $::env(VIEW_CORNER) timing view in $folder"
