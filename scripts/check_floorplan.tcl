# Floorplan and scan check

# Targets of the specification
set cell_utilization_target 0.54
set cell_utilization_tolerance 0.01
set max_channel_width 12.0
set top_signal_layer [dict create partition M6 block M7]
set power_only_layers {M8 M9}
set chains_per_level [dict create partition 8 block 4]
set tolerance 0.005

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

# Read the layout and the flow's settings for its level
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(SETTINGS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
puts "check: [$block getName] from $::env(CHECK_DEF) as a $level"

# Check the flow's settings against the targets
if {$level eq "partition" && abs($cell_utilization - $cell_utilization_target) > 1e-9} {
  fail "cell utilization is set to $cell_utilization, not $cell_utilization_target"
}
if {$level eq "block" && $channel_width > $max_channel_width} {
  fail "channels are set to $channel_width um, above $max_channel_width um"
}
if {[lindex $routing_layers 1] ne [dict get $top_signal_layer $level]} {
  fail "signal layers are set to $routing_layers, not up to [dict get $top_signal_layer $level]"
}
if {$macro_halo <= 0 && $level eq "partition"} {
  fail "SRAMs have no keep-out"
}

# Sort instances into macros and standard cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Count the cells of the globally placed design with its spares, before any repair, where it is given
if {[info exists ::env(GPLACE_DEF)] && $::env(GPLACE_DEF) ne ""} {
  set cell_area 0.0
  set channel [open $::env(GPLACE_DEF)]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $channel
  puts "check: utilization from $::env(GPLACE_DEF)"
}

# Check the utilization outside the macros, and report it with them
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set whole_utilization [expr {($cell_area + $macro_area) / $core_area}]
set figure [format "cell utilization %.1f%% outside the macros, %.1f%% with the macros counted" \
  [expr {100 * $free_utilization}] [expr {100 * $whole_utilization}]]
if {$level eq "partition" && abs($free_utilization - $cell_utilization_target) > $cell_utilization_tolerance} {
  fail "$figure, outside [expr {100 * $cell_utilization_target}]% +- [expr {100 * $cell_utilization_tolerance}] points"
} else {
  pass $figure
}

# Check that no cell stands in a keep-out
set overlaps 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {[ord::microns_to_dbu $macro_halo] - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr overlaps
      if {$overlaps <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$overlaps == 0} {
  pass "no cell in the keep-outs of [llength $macros] macros"
} elseif {$overlaps > 5} {
  fail "[expr {$overlaps - 5}] more cells in keep-outs"
}

# Tell which edge of the die a pin lies on
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Check every pin's layer
set top_level [layer_number [dict get $top_signal_layer $level]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "[$bterm getName] is not placed"
    continue
  }
  if {[layer_number [pin_layer $bterm]] > $top_level} {
    fail "[$bterm getName] is on [pin_layer $bterm]"
  }
}

# Check the pin sides
set wrong [dict create]
proc expect_edge {bterm edge} {
  upvar wrong wrong
  set found [pin_edge $bterm]
  if {$found ne $edge} {
    dict lappend wrong "$edge, found $found" [$bterm getName]
  }
}
if {$level eq "partition"} {
  set ingress_east 0.0
  set egress_west 1e9
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^scan_(in|out)\[} $name]} {
      expect_edge $bterm north
    } elseif {[regexp {^(ig|eg)_(in|out)_} $name -> direction]} {
      expect_edge $bterm north
      set x [lindex [pin_centre $bterm] 0]
      if {$direction eq "ig"} {
        set ingress_east [expr {max($ingress_east, $x)}]
      } else {
        set egress_west [expr {min($egress_west, $x)}]
      }
    } else {
      expect_edge $bterm south
    }
  }
  if {$ingress_east > $egress_west} {
    fail "ingress pins reach x = $ingress_east um, past the first egress pin at $egress_west um"
  } else {
    pass "ingress pins west of x = [format %.2f $egress_west] um, egress pins east of it"
  }
} else {
  set south_margin [expr {[um [$die yMin]] + $edge_margin}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin {}
    if {[regexp {^(ig_in|ig_out|eg_in|eg_out)(\d+)_(.*)$} $name -> group number rest]} {
      set pin "${group}_$rest"
    } elseif {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> group bit] && $bit < $ports_per_row * 2 * $scan_bits_per_port} {
      set number [expr {$bit / $scan_bits_per_port}]
      set pin "$group\[[expr {$bit % $scan_bits_per_port}]\]"
    }
    if {$pin ne {}} {
      expect_edge $bterm [expr {$number < $ports_per_row ? "north" : "south"}]

      # Check that the pin stands over the partition pin that it feeds
      set inst [$block findInst "u_port$number"]
      if {$inst ne "NULL"} {
        lassign [[$inst findITerm $pin] getAvgXY] found x y
        if {abs([um $x] - [lindex [pin_centre $bterm] 0]) > $tolerance} {
          dict lappend wrong "over its partition pin" $name
        }
      }
    } elseif {$name eq "clk"} {
      expect_edge $bterm west
      if {[lindex [pin_centre $bterm] 1] > $south_margin} {
        fail "clk is at y = [lindex [pin_centre $bterm] 1] um, above the south margin"
      }
    } else {
      expect_edge $bterm west
    }
  }
}
dict for {rule names} $wrong {
  fail "[llength $names] pins not on the $rule, such as [lrange $names 0 2]"
}
if {[dict size $wrong] == 0} {
  pass "every pin on its edge"
}

# Check macro placement and orientation
if {$level eq "partition"} {
  set sram_of [dict create]
  foreach macro $macros {
    if {[regexp {(?:^|[./])(u_[a-z0-9]+)[./]u_macro$} [$macro getName] -> wrapper]} {
      dict set sram_of $wrapper $macro
    }
  }
  foreach column $sram_columns {
    set facing [lindex $column 0]
    set below {}
    foreach wrapper [lrange $column 1 end] {
      if {$wrapper eq ""} {
        set below pocket
        continue
      }
      if {![dict exists $sram_of $wrapper]} {
        fail "no SRAM $wrapper"
        continue
      }
      set sram [dict get $sram_of $wrapper]
      if {[$sram getOrient] ne $facing} {
        fail "$wrapper is [$sram getOrient], not $facing"
      }
      set y [um [[$sram getBBox] yMin]]
      if {$below eq {} && abs($y - [um [$core yMin]]) > $tolerance} {
        fail "$wrapper stands at y = $y um, off the spine edge"
      } elseif {$below ne {} && $below ne "pocket"} {
        # The SRAM stands on the first track above the stacking gap
        set gap [expr {$y - [um [[$below getBBox] yMax]]}]
        if {$gap < $macro_stack_gap - $tolerance || $gap > $macro_stack_gap + 0.1} {
          fail "$wrapper is not stacked on the SRAM below it, $gap um apart"
        }
      }
      set below $sram
    }
  }

  # Check that the way SRAMs face each other
  if {[dict exists $sram_of u_way0] && [dict exists $sram_of u_way1]} {
    set west [dict get $sram_of u_way0]
    set east [dict get $sram_of u_way1]
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
      lassign [list $west $east] east west
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "the way SRAMs do not face each other"
    } else {
      pass "the way SRAMs face each other across [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]] um"
    }
  }
} else {
  set rows [dict create]
  foreach macro $macros {
    if {![regexp {^u_port(\d+)$} [$macro getName] -> number]} {
      continue
    }
    set row [expr {$number / $ports_per_row}]
    set expected [expr {$row == 0 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $expected} {
      fail "[$macro getName] is [$macro getOrient], not $expected"
    }
    dict lappend rows $row [list [um [[$macro getBBox] xMin]] [um [[$macro getBBox] xMax]] $number [um [[$macro getBBox] yMin]] [um [[$macro getBBox] yMax]]]
  }

  # Check the channels, the margins and the order of the ports in each row
  dict for {row entries} $rows {
    set entries [lsort -real -index 0 $entries]
    set numbers [lmap entry $entries {lindex $entry 2}]
    if {$numbers ne [lsort -integer $numbers]} {
      fail "row $row holds ports $numbers from west to east"
    }
    for {set index 1} {$index < [llength $entries]} {incr index} {
      set gap [expr {[lindex $entries $index 0] - [lindex $entries [expr {$index - 1}] 1]}]
      if {$gap > $max_channel_width + $tolerance} {
        fail [format "channel of %.2f um west of u_port%d" $gap [lindex $entries $index 2]]
      } else {
        pass [format "channel of %.2f um west of u_port%d" $gap [lindex $entries $index 2]]
      }
    }
  }
  if {[dict exists $rows 0] && [dict exists $rows 1]} {
    set spine [expr {[lindex [dict get $rows 0] 0 3] - [lindex [dict get $rows 1] 0 4]}]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    pass [format "spine %.2f um, outline %.3f x %.3f um (%.3f:1)" $spine [um [$die dx]] [um [$die dy]] $ratio]
    if {abs($ratio - 2.0) > 0.001} {
      fail "the outline is not 2:1"
    }
  }
}

# Check that the supply layers above the signal layers carry power only
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {!$power && [lsearch $power_only_layers $layer] >= 0} {
        fail "signal net [$net getName] has a special wire on $layer"
      }
      if {$level eq "partition" && [layer_number $layer] > $top_level} {
        fail "[$net getName] has a wire on $layer"
        break
      }
    }
  }
}

# Follow a pin back through buffers and clock gates to its port
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

# Check that every register of the core clock is a scan flop driven by scan_en
set plain 0
set loose 0
set flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [source_port $clock] ne $scan_clock} {
    continue
  }
  if {[regexp {^SDF} $name]} {
    lappend flops $inst
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  } else {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain registers of $scan_clock are not scan flops"
}
if {$loose > 0} {
  fail "$loose scan flops have no scan enable"
}

# Find the next scan input or scan output behind a net, through buffers and inverters
proc next_in_chain {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# Trace the chains from the scan inputs
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]
      || $bit < [lindex $scan_chain_bits 0] || $bit > [lindex $scan_chain_bits 1]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end {}
  while {$net ne "NULL" && $length <= [llength $flops]} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "port"} {
      set end $found
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [[$found findITerm QN] getNet]
    } else {
      break
    }
  }
  dict set chains $bit [list $length $end]
}

# Hold the chains to their count and balance once they are stitched
set lengths [lmap {bit chain} $chains {lindex $chain 0}]
if {[tcl::mathop::+ 0 {*}$lengths] == 0} {
  pass "[llength $flops] scan flops, chains not stitched yet"
} else {
  set expected [dict get $chains_per_level $level]
  if {[llength $lengths] != $expected} {
    fail "[llength $lengths] chains, not $expected"
  }
  dict for {bit chain} $chains {
    if {[lindex $chain 1] eq {}} {
      fail "chain from scan_in\[$bit\] ends at no scan output"
    }
  }
  set counted [tcl::mathop::+ 0 {*}$lengths]
  if {$counted != [llength $flops]} {
    fail "chains hold $counted of [llength $flops] scan flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
  } else {
    pass "chains of $lengths flops"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
