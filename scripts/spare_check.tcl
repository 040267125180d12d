# Spare report and check

set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}
proc pass {message} {
  puts "ok: $message"
}
proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Read the layout and its level's settings
foreach name {SPARE_DB SPARE_REPORT SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(SPARE_DB)
source $::env(SETTINGS)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(SPARE_DB) holds no design"
}
puts "spares: [$block getName] from $::env(SPARE_DB) as a $level"

# Give a master's name as the settings give it, with the flavor where they leave it out
proc full_master {name} {
  global spare_flavor
  return [expr {[string match *_ASAP7_* $name] ? $name : "$name$spare_flavor"}]
}
proc short_master {name} {
  global spare_flavor
  return [expr {[string match *$spare_flavor $name] ? [string range $name 0 end-[string length $spare_flavor]] : $name}]
}

# List the cells that the settings give a group, as {name master role tie} in the order that the
# flow names them; role is gate, tie or flop, and tie is the net that holds the cell's inputs
proc expected_cells {group kind} {
  global spare_gates spare_high_gates spare_ties spare_flops spare_tap_flops spare_extra
  lassign $spare_ties tie_high tie_low
  set cells [list [list ${group}_$tie_high [full_master $tie_high] tie {}] \
    [list ${group}_$tie_low [full_master $tie_low] tie {}]]
  set gates $spare_gates
  set flops $spare_flops
  if {$kind eq "tap"} {
    lappend gates {*}$spare_extra
    set flops $spare_tap_flops
  }
  set count [dict create]
  foreach gate $gates {
    set base [lindex [split $gate _] 0]
    dict incr count $base
    set tie [expr {$base in $spare_high_gates ? "high" : "low"}]
    lappend cells [list ${group}_${base}_[expr {[dict get $count $base] - 1}] [full_master $gate] gate $tie]
  }
  foreach flop $flops {
    set base [lindex [split $flop _] 0]
    dict incr count $base
    lappend cells [list ${group}_${base}_[expr {[dict get $count $base] - 1}] [full_master $flop] flop low]
  }
  return $cells
}

# Sort the spares into their groups by name, and the other standard cells apart
set spares [dict create]
set others {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_g\d+|spare_tap)_} [$inst getName] -> group]} {
    dict lappend spares $group $inst
  } elseif {[$master isBlock]} {
    if {[info exists partition_master] && [$master getName] eq $partition_master} {
      lappend partitions $inst
    }
  } elseif {![$master isFiller] && [$master getName] ne $tap_cell && [$master getName] ni $fill_cells} {
    lappend others $inst
  }
}
set groups [lsort [dict keys $spares]]
set core_groups [lsearch -all -inline -regexp $groups {^spare_g\d+$}]

# Follow a pin back through buffers, inverters and clock gates to a port
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return {}
}

# Name what drives a net: each output pin and each input port on it
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Check that a pin is held by its group's own tie cell
proc held_by_tie {inst iterm group tie} {
  global spare_ties
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set cell ${group}_[lindex $spare_ties [expr {$tie eq "high" ? 0 : 1}]]
  if {$net eq "NULL"} {
    fail "$pin floats, where $cell must hold it $tie"
    return
  }
  set found [drivers $net]
  if {$found ne [list $cell]} {
    set by [expr {[llength $found] == 0 ? "nothing" : [join $found ", "]}]
    fail "$pin is on [$net getName], driven by $by, not by its own $cell"
  }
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

# Trace the level's own chains from their scan inputs, and note the chain of each flop
set chain_of [dict create]
set limit [llength [$block getInsts]]
lassign $scan_chain_bits first_bit last_bit
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  set input [$block findBTerm "scan_in\[$bit\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$bit\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set end {}
  while {$net ne "NULL" && $length < $limit} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "port"} {
      set end $found
      break
    } elseif {$kind ne "flop" || [dict exists $chain_of [$found getName]]} {
      break
    }
    dict set chain_of [$found getName] $bit
    incr length
    set net [[$found findITerm QN] getNet]
  }
  if {$end eq {}} {
    fail "the chain from scan_in\[$bit\] ends after $length flops at no scan output"
  }
}
puts "spares: [dict size $chain_of] flops on the chains $first_bit to $last_bit"

# Check each group's cells against the settings
set failures_before [llength $failures]
set core_flops 0
set expected_count [dict create]
set found_count [dict create]
set report_groups {}
foreach group $groups {
  set kind [expr {$group eq "spare_tap" ? "tap" : "core"}]
  set present [dict create]
  foreach inst [dict get $spares $group] {
    dict set present [$inst getName] $inst
    dict incr found_count [[$inst getMaster] getName]
  }
  set by_master [dict create]
  set box {}
  foreach cell [expected_cells $group $kind] {
    lassign $cell name master role tie
    dict incr expected_count $master
    if {![dict exists $present $name]} {
      fail "$name ([short_master $master]) is missing"
      continue
    }
    set inst [dict get $present $name]
    dict unset present $name
    set actual [[$inst getMaster] getName]
    dict incr by_master [short_master $actual]
    if {$actual ne $master} {
      fail "$name is $actual, not $master"
    }

    # Gates, buffers and ties stay fixed and untouched, and mark the group's place
    if {$role ne "flop"} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIRM"
      }
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
      set cell_box [$inst getBBox]
      if {$box eq {}} {
        set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
          [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
      }
    }
    if {$role eq "tie"} {
      continue
    }

    # Every input on the group's own tie, and no gate output loaded
    if {$role eq "gate" || $kind eq "tap"} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          held_by_tie $inst $iterm $group [expr {$role eq "flop" && $pin in {SETN RESETN} ? "high" : $tie}]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "$name/$pin drives a load on [$net getName]"
          }
        }
      }
      if {[dict exists $chain_of $name]} {
        fail "$name is on scan chain [dict get $chain_of $name]"
      }
      continue
    }

    # A core flop: clock from clk, enable from scan_en, data tied low, and on a chain
    foreach {pin port} [list CLK $scan_clock SE scan_en] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [source_port $iterm] ne $port} {
        fail "$name/$pin is not fed from $port"
      }
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      fail "$name has no D pin"
    } else {
      held_by_tie $inst $data $group low
    }
    if {![dict exists $chain_of $name]} {
      fail "$name is on no scan chain"
    }
    incr core_flops
  }
  dict for {name inst} $present {
    fail "$name ([[$inst getMaster] getName]) is not a spare of the settings"
    dict incr by_master [short_master [[$inst getMaster] getName]]
  }

  # Place the group at the centre of its gates, buffers and ties, or of its first cell without them
  if {$box eq {}} {
    set cell_box [[lindex [dict get $spares $group] 0] getBBox]
    set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
  }
  lassign $box x0 y0 x1 y1
  lappend report_groups [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [llength [dict get $spares $group]] $by_master]
}

# Hold the counts by master to the settings
set masters [lsort -unique [concat [dict keys $expected_count] [dict keys $found_count]]]
foreach master $masters {
  set expected [expr {[dict exists $expected_count $master] ? [dict get $expected_count $master] : 0}]
  set found [expr {[dict exists $found_count $master] ? [dict get $found_count $master] : 0}]
  if {$expected != $found} {
    fail "spares of $master: $found, where the settings give $expected"
  }
}

if {[llength $failures] == $failures_before} {
  set count [tcl::mathop::+ 0 {*}[dict values $found_count]]
  pass "$count spares as the settings give them, $core_flops core flops on $scan_clock, scan_en and the chains"
}

# Count the groups
if {[llength $core_groups] < $spare_min_groups} {
  fail "fewer spare groups than $spare_min_groups: [llength $core_groups]"
} else {
  pass "[llength $core_groups] spare groups[expr {"spare_tap" in $groups ? " and the TAP group" : ""}], at least $spare_min_groups"
}

# Find the farthest of the given cells from its nearest group, and count those beyond the reach;
# return {distance cell group x y beyond}
proc farthest_cell {insts} {
  global report_groups spare_reach
  set reach [ord::microns_to_dbu $spare_reach]
  set worst [list -1 {} {} 0 0]
  set beyond 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set distance 0
    foreach entry $report_groups {
      lassign $entry group gx gy
      set d [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq {} || $d < $distance} {
        set nearest $group
        set distance $d
      }
    }
    if {$distance > $reach} {
      incr beyond
    }
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [$inst getName] $nearest $x $y]
    }
  }
  return [linsert $worst end $beyond]
}

# Judge the reach over the whole partition, or over the spine at the top
set regions {}
if {$level eq "partition"} {
  lappend regions [list core $others 1]
} else {
  set upper {}
  set lower {}
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set upper [expr {$upper eq {} ? [$box yMin] : min($upper, [$box yMin])}]
    } else {
      set lower [expr {$lower eq {} ? [$box yMax] : max($lower, [$box yMax])}]
    }
  }
  if {$upper eq {} || $lower eq {}} {
    fail "no partitions above and below the middle, so the spine is unknown"
    set spine {}
  } else {
    puts "spares: spine from [um $lower] to [um $upper] um"
    set spine {}
    foreach inst $others {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $lower && $y < $upper} {
        lappend spine $inst
      }
    }
  }
  lappend regions [list spine $spine 1] [list whole $others 0]
}
set reach_lines {}
foreach region $regions {
  lassign $region name insts judged
  if {[llength $insts] == 0 || [llength $report_groups] == 0} {
    fail "no cells or no groups to measure the reach of the $name"
    continue
  }
  lassign [farthest_cell $insts] distance cell group x y beyond
  set line [format "%s: %d cells, %d beyond, farthest %s at %s %s um, %.2f um from %s (reach %.1f um%s)" \
    $name [llength $insts] $beyond $cell [um $x] [um $y] [ord::dbu_to_microns $distance] $group $spare_reach \
    [expr {$judged ? "" : ", not judged"}]]
  lappend reach_lines $line
  if {!$judged} {
    puts "spares: reach of the $line"
  } elseif {[ord::dbu_to_microns $distance] > $spare_reach} {
    fail "reach of the $line"
  } else {
    pass "reach of the $line"
  }
}

# Write the report
file mkdir [file dirname $::env(SPARE_REPORT)]
set channel [open $::env(SPARE_REPORT) w]
puts $channel "Spare cells of [$block getName] ($level) in $::env(SPARE_DB), settings $::env(SETTINGS)"
puts $channel ""
puts $channel "Generated by scripts/spare_check.tcl (make check-spares); do not edit."
puts $channel ""
puts $channel "Each group's centre is that of the box around its gates, buffers and ties. The table of groups"
puts $channel "shows masters of the $spare_flavor flavor without it."
puts $channel ""
puts $channel [format "%-10s %9s %9s %6s  %s" group "x (um)" "y (um)" cells masters]
set total 0
foreach entry $report_groups {
  lassign $entry group x y count by_master
  incr total $count
  set listing [lmap {master number} $by_master {format "%d %s" $number $master}]
  puts $channel [format "%-10s %9s %9s %6d  %s" $group [um $x] [um $y] $count [join $listing ", "]]
}
puts $channel ""
puts $channel "[llength $groups] groups, $total cells"
puts $channel ""
puts $channel [format "%-28s %8s %8s" master settings found]
foreach master $masters {
  set expected [expr {[dict exists $expected_count $master] ? [dict get $expected_count $master] : 0}]
  set found [expr {[dict exists $found_count $master] ? [dict get $found_count $master] : 0}]
  puts $channel [format "%-28s %8d %8d" $master $expected $found]
}
puts $channel ""
puts $channel "Reach, Manhattan distance from a cell's centre to the nearest group's centre, over standard"
puts $channel "cells other than spares, taps and fill"
foreach line $reach_lines {
  puts $channel "  $line"
}
puts $channel ""
puts $channel "Checked: masters and names against the settings, tie nets of every gate and TAP flop input,"
puts $channel "gate outputs, FIRM and dont_touch on gates, buffers and ties, the core flops' clock, scan enable,"
puts $channel "data and chain, the group count and the reach. Not checked: dont_touch on the tie nets, their"
puts $channel "routing, the flops' placement status, and the keep-out strips and straps that the groups avoid."
puts $channel ""
foreach message $failures {
  puts $channel "FAIL: $message"
}
puts $channel [expr {[llength $failures] > 0 ? "[llength $failures] failures" : "passed"}]
close $channel
puts "spares: report in $::env(SPARE_REPORT)"

if {[llength $failures] > 0} {
  puts "spares: [llength $failures] failures"
  exit 1
}
puts "spares: passed"
