# Metal-only trial round on the spares

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pin_edge.tcl]
source [file join [file dirname [info script]] routed.tcl]

set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
file mkdir $::env(REPORT_DIR)
if {$level eq "partition"} {
  add_pin_edge_strips
}
puts "eco trial: [llength [$block getInsts]] cells in [file tail $::env(STAGE_INPUT)]"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# A net that may take a spare's input: a plain signal of the logic, inside the level, with no
# clock pin, no spare and a small fanout
proc open_to_spares {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0 || [string match spare_* [$net getName]]} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 12} {
    return 0
  }
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"
        || [string match spare_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# The net driven by the logic cell nearest to (x, y) that may take a spare's input, other than
# those in used; returns the net and the distance in dbu
proc nearest_signal_net {x y used} {
  set reach [ord::microns_to_dbu $::env(ECO_TRIAL_REACH)]
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 1])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getName] in $used || ![open_to_spares $net]} {
        continue
      }
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    error "no signal net within $::env(ECO_TRIAL_REACH) um of [microns $x] [microns $y] um"
  }
  return $best
}

# Move a pin to another net. The flags of dont_touch cells and nets are lifted for the edit
# and set again once the round is routed.
set held {}
proc move_pin {iterm net} {
  global held touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  puts "eco trial: [$inst getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Time the start at the slow corner
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco trial: slack before the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set touched {}
set used {}
global_route -start_incremental

# Rewire one gate of each named group: inputs to nearby signal nets, output to a new open net
foreach name $::env(ECO_TRIAL_GATES) {
  set gate [find_inst $name]
  lassign [centre $gate] x y
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [nearest_signal_net $x $y $used] net distance
    lappend used [$net getName]
    puts "eco trial: [$net getName] is driven [microns $distance] um from $name"
    move_pin $iterm $net
  }
  move_pin [output_pin $gate] [odb::dbNet_create $block ${name}_out]
}

# Drive the TAP group's inverter from TCK, its clock buffer from the inverter, and a new net
# from the buffer. The tree builder names its nets clknet_*_<clock>, so the TCK tree is found
# by name.
if {[info exists ::env(ECO_TRIAL_TAP)]} {
  lassign $::env(ECO_TRIAL_TAP) inverter_name buffer_name
  set inverter [find_inst $inverter_name]
  set buffer [find_inst $buffer_name]
  lassign [centre $inverter] x y
  set best {}
  foreach net [$block getNets] {
    if {[$net getName] ne "jtag_tck" && ![string match clknet_*_jtag_tck [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq {}} {
    error "no net of the TCK tree"
  }
  lassign $best tck_net distance
  puts "eco trial: [$tck_net getName] has a pin [microns $distance] um from $inverter_name"
  move_pin [$inverter findITerm A] $tck_net
  set inverted [odb::dbNet_create $block spare_tap_tck_n]
  move_pin [output_pin $inverter] $inverted
  move_pin [$buffer findITerm A] $inverted
  set buffer_net [odb::dbNet_create $block spare_tap_tck_fall]
  move_pin [output_pin $buffer] $buffer_net
}

# Route again every net that the edits touched
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco trial: [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental

# Route in detail with the router's options for a metal-only change
set violations [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 \
  {*}$::env(METAL_ONLY_ROUTE_ARGS)
if {$level eq "partition"} {
  remove_pin_edge_strips
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# Judge the route
stop_on_router_violations $violations
set antennas [check_antennas -report_file [file join $::env(REPORT_DIR) [file tail $::env(STAGE_OUTPUT)]_antenna.rpt]]
set wiring [eval $::env(WIRING_CHECK)]
puts "eco trial: $antennas antenna violations, $wiring wiring faults, [llength [$block getInsts]] cells"
if {$antennas > 0 || $wiring > 0} {
  error "$antennas antenna violations and $wiring wiring faults after the round"
}
save_stage

# Time the round on its extracted wires at the slow corner
extract_parasitics -for_timing -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco trial: slack after the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach net $touched {
  if {[$net getName] ni {spare_tap_tck_fall} && ![string match *_out [$net getName]]} {
    report_net -digits 2 [$net getName]
  }
}

# Estimate the slew at the TCK registers' clock pins if the new buffer drove them, first those
# of the registers that the planned ECO moves to the falling edge, then all. The pins are
# moved onto the buffer's net in this session only, after the round is saved, and that net's
# wire is estimated from its placement, as a Steiner tree with the platform's clock wire
# values. set_wire_rc is left out, since after the extraction the estimate took other values
# than those it was given.
proc drive_from_buffer {pins label} {
  global buffer_net buffer_name
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set iterm [[find_inst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  estimate_parasitics -placement
  set pin_load 0.0
  set worst_slew 0.0
  set loads [get_pins -of_objects [get_nets [$buffer_net getName]] -filter "direction == input"]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set library_pin [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]]
    set pin_load [expr {$pin_load + [get_property $library_pin capacitance]}]
    if {[get_property $pin slew_max] > $worst_slew} {
      set worst_slew [get_property $pin slew_max]
      set worst_pin $pin
    }
  }
  set wire [expr {[get_property [get_nets [$buffer_net getName]] capacitance] - $pin_load}]
  puts [format "eco trial: %s, %d clock pins: %.2f fF of pin load and %.2f fF of estimated wire" \
    $label [llength $loads] $pin_load $wire]
  puts [format "eco trial: %s: slew %.1f ps at the buffer's output and %.1f ps at %s, slow corner" $label \
    [get_property [get_pins $buffer_name/Y] slew_max] $worst_slew [get_full_name $worst_pin]]
  return $worst_pin
}

if {[info exists ::env(ECO_TRIAL_TAP)]} {
  set clock_pins [all_registers -clock jtag_tck -clock_pins]
  set modules [dict create]
  set falling {}
  set others {}
  foreach pin $clock_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    dict incr modules [lindex [split $name .] 0]
    set planned 0
    foreach pattern $::env(ECO_TRIAL_FALLING) {
      if {[string match $pattern $name]} {
        set planned 1
      }
    }
    if {$planned} {
      lappend falling $pin
    } else {
      lappend others $pin
    }
  }
  set tree_slew [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
  puts [format "eco trial: %d TCK clock pins (%s), slowest slew %.1f ps on the routed tree, slow corner" \
    [llength $clock_pins] $modules $tree_slew]

  drive_from_buffer $falling "falling-edge registers"
  set worst_pin [drive_from_buffer $others "every TCK register"]
  report_net -digits 2 [$buffer_net getName]
  report_checks -to [get_cells -of_objects $worst_pin] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
