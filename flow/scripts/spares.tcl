# Spare cell groups

source [file join [file dirname [info script]] load.tcl]

set flavor $spare_flavor
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Columns under the straps that cells keep out of, in dbu
set keepout_columns {}
if {[info exists strap_keepout]} {
  lassign $strap_keepout strap_layer_name strap_margin
  set strap_layer [[ord::get_db_tech] findLayer $strap_layer_name]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set gap [ord::microns_to_dbu 0.2]
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {[llength $keepout_columns] > 0 && $low <= [lindex $keepout_columns end 1] + $gap} {
      lset keepout_columns end 1 [expr {max($high, [lindex $keepout_columns end 1])}]
    } else {
      lappend keepout_columns [list $low $high]
    }
  }
  set margin [ord::microns_to_dbu $strap_margin]
  set keepout_columns [lmap column $keepout_columns {
    list [expr {[lindex $column 0] - $margin}] [expr {[lindex $column 1] + $margin}]
  }]
}

# Band inside the margins from the die's edges (west, south, east, north)
lassign $spare_margins margin_w margin_s margin_e margin_n
set band_x0 [expr {[$die xMin] + [ord::microns_to_dbu $margin_w]}]
set band_y0 [expr {[$die yMin] + [ord::microns_to_dbu $margin_s]}]
set band_x1 [expr {[$die xMax] - [ord::microns_to_dbu $margin_e]}]
set band_y1 [expr {[$die yMax] - [ord::microns_to_dbu $margin_n]}]

# Row segments inside the band, and the fixed cells and blockages on them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
    continue
  }
  set x0 [expr {max([$box xMin], $band_x0)}]
  set x1 [expr {min([$box xMax], $band_x1)}]
  if {$x1 - $x0 < [ord::microns_to_dbu 1.0]} {
    continue
  }
  lappend rows [list [$box yMin] $x0 $x1 [$box xMin] [$row getOrient]]
}
set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# Free spans of a row segment
proc free_spans {row} {
  global taken keepout_columns
  lassign $row y x0 x1
  set busy $keepout_columns
  if {[dict exists $taken $y]} {
    lappend busy {*}[dict get $taken $y]
  }
  set spans [list [list $x0 $x1]]
  foreach cut $busy {
    lassign $cut c0 c1
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend next $span
        continue
      }
      if {$c0 > $s0} {
        lappend next [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend next [list $c1 $s1]
      }
    }
    set spans $next
  }
  return $spans
}

# Place a line of cells one site apart on the free row nearest to (x, y)
proc place_line {insts x y} {
  global rows site_width
  set width 0
  foreach inst $insts {
    incr width [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  set best {}
  foreach row $rows {
    lassign $row row_y x0 x1 origin orient
    set dy [expr {abs($row_y - $y)}]
    foreach span [free_spans $row] {
      lassign $span s0 s1
      # first and last site-aligned starts inside the span
      set first [expr {$origin + (($s0 - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$origin + (($s1 - $width - $origin) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set start [expr {$origin + ((min(max($x - $width / 2, $first), $last) - $origin) / $site_width) * $site_width}]
      set start [expr {max($start, $first)}]
      set cost [expr {$dy + abs($start + $width / 2 - $x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $start $orient]
      }
    }
  }
  if {$best eq {}} {
    error "no room for spares near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  lassign $best cost row_y start orient
  set at $start
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $at $row_y
    incr at [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  take $row_y $start [expr {$start + $width}]
  return $row_y
}

# Place a group as lines no wider than its row width, on rows around (x, y)
proc place_group {insts x y} {
  global spare_row_width site_width row_height
  set limit [ord::microns_to_dbu $spare_row_width]
  set lines {}
  set line {}
  set width 0
  foreach inst $insts {
    set cell [expr {[[$inst getMaster] getWidth] + $site_width}]
    if {$width + $cell > $limit && [llength $line] > 0} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell
  }
  lappend lines $line
  set rows_used {}
  set index 0
  foreach line $lines {
    set offset [expr {($index - ([llength $lines] - 1) / 2.0) * $row_height}]
    lappend rows_used [place_line $line $x [expr {round($y + $offset)}]]
    incr index
  }
  return $rows_used
}

set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm $scan_clock] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} {
  error "no scan_en or $scan_clock net"
}

# Build one group of gates, ties and flops
proc build_group {name flops kind} {
  global block spare_gates spare_high_gates spare_ties flavor scan_enable core_clock spare_extra
  set high_net [odb::dbNet_create $block "${name}_hi"]
  set low_net [odb::dbNet_create $block "${name}_lo"]
  lassign $spare_ties tie_high tie_low
  set fixed {}
  set free {}
  set high [odb::dbInst_create $block [spare_master $tie_high$flavor] "${name}_$tie_high"]
  [$high findITerm H] connect $high_net
  set low [odb::dbInst_create $block [spare_master $tie_low$flavor] "${name}_$tie_low"]
  [$low findITerm L] connect $low_net
  lappend fixed $high $low

  set gates $spare_gates
  if {$kind eq "tap"} {
    lappend gates {*}$spare_extra
  }
  set count [dict create]
  foreach gate $gates {
    set base [lindex [split $gate _] 0]
    dict incr count $base
    set master [spare_master [expr {[string match *_ASAP7_* $gate] ? $gate : "$gate$flavor"}]]
    set inst [odb::dbInst_create $block $master "${name}_${base}_[expr {[dict get $count $base] - 1}]"]
    set net [expr {$base in $spare_high_gates ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend fixed $inst
  }
  foreach flop $flops {
    set base [lindex [split $flop _] 0]
    dict incr count $base
    set master [spare_master [expr {[string match *_ASAP7_* $flop] ? $flop : "$flop$flavor"}]]
    set flop_name "${name}_${base}_[expr {[dict get $count $base] - 1}]"
    set inst [odb::dbInst_create $block $master $flop_name]
    if {$kind eq "tap"} {
      # Unscanned, with clock and data low and set and reset inactive
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm connect [expr {$pin in {SETN RESETN} ? $high_net : $low_net}]
      }
    } else {
      # Loop the scan input to the output until the chains are stitched
      [$inst findITerm CLK] connect $core_clock
      [$inst findITerm D] connect $low_net
      [$inst findITerm SE] connect $scan_enable
      set q [odb::dbNet_create $block "${flop_name}_q"]
      [$inst findITerm QN] connect $q
      [$inst findITerm SI] connect $q
    }
    if {$kind eq "tap"} {
      lappend fixed $inst
    } else {
      lappend free $inst
    }
  }
  return [list $fixed $free $high_net $low_net]
}

# Group sites
set sites {}
if {$level eq "partition"} {
  # Regular lattice over the core
  lassign $spare_grid pitch_x pitch_y
  set core [$block getCoreArea]
  set columns [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $pitch_x))}]
  set lines [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $pitch_y))}]
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($lines)}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend sites [list [expr {round([$core xMin] + ($i + 0.5) * $step_x)}] [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]]
    }
  }
} else {
  # Evenly along the spine, below the trunk and the taps on its centre line
  set upper 1e12
  set lower 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMin] + [$die dy] / 2} {
      set upper [expr {min($upper, [$box yMin])}]
    } else {
      set lower [expr {max($lower, [$box yMax])}]
    }
  }
  set spine_y [expr {($upper + $lower) / 2}]
  set count [expr {int(ceil([ord::dbu_to_microns [$die dx]] / $spare_spine_pitch))}]
  set step [expr {[$die dx] / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [list [expr {round([$die xMin] + ($i + 0.5) * $step)}] [expr {round($spine_y - [ord::microns_to_dbu $spare_spine_offset])}]]
  }
  puts [format "spares: spine from %.2f to %.2f um, centre %.2f um" [ord::dbu_to_microns $lower] \
    [ord::dbu_to_microns $upper] [ord::dbu_to_microns $spine_y]]
}

# Nearest row point with room for a group
proc nearest_row_point {x y} {
  global rows spare_row_width
  set need [ord::microns_to_dbu $spare_row_width]
  set best {}
  foreach row $rows {
    lassign $row row_y
    foreach span [free_spans $row] {
      lassign $span s0 s1
      if {$s1 - $s0 < $need} {
        continue
      }
      set px [expr {min(max($x, $s0 + $need / 2), $s1 - $need / 2)}]
      set cost [expr {abs($px - $x) + abs($row_y - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $px $row_y]
      }
    }
  }
  return [lrange $best 1 2]
}

# Move each site to the rows, dropping one that lands near a site taken before
set min_spacing [ord::microns_to_dbu $spare_min_spacing]
set placed_sites {}
foreach site $sites {
  lassign [nearest_row_point {*}$site] x y
  set near 0
  foreach other $placed_sites {
    if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $min_spacing} {
      set near 1
    }
  }
  if {!$near} {
    lappend placed_sites [list $x $y]
  }
}

# Build and place the groups
set groups {}
set index 0
foreach site $placed_sites {
  set name [format "spare_g%02d" $index]
  lassign [build_group $name $spare_flops core] fixed free
  lassign $site x y
  place_group [concat $fixed $free] $x $y
  lappend groups [list $name $fixed $free $x $y]
  puts [format "spares: %s at %.2f %.2f um, %d cells" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [expr {[llength $fixed] + [llength $free]}]]
  incr index
}
if {[info exists spare_tap_site]} {
  lassign $spare_tap_site tap_x tap_y
  lassign [nearest_row_point [ord::microns_to_dbu $tap_x] [ord::microns_to_dbu $tap_y]] x y
  lassign [build_group spare_tap $spare_tap_flops tap] fixed free
  place_group [concat $fixed $free] $x $y
  lappend groups [list spare_tap $fixed $free $x $y]
  puts [format "spares: spare_tap at %.2f %.2f um, %d cells" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [expr {[llength $fixed] + [llength $free]}]]
}

# Fix the gates, buffers and ties and keep them and their tie nets from repair. The core
# flops stay free, since the tree builder stops on a dont_touch flop.
set cells 0
foreach group $groups {
  lassign $group name fixed free
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach inst $free {
    $inst setPlacementStatus PLACED
  }
  set_dont_touch [get_nets [list ${name}_hi ${name}_lo]]
  incr cells [expr {[llength $fixed] + [llength $free]}]
}
if {[llength $groups] - [info exists spare_tap_site] < $spare_min_groups} {
  error "[expr {[llength $groups] - [info exists spare_tap_site]}] spare groups, fewer than $spare_min_groups"
}

# Check the reach over the rows of the core, or of the spine at the top. Rows stand for the
# cells, which global placement may still leave over an SRAM.
set centres [lmap group $groups {lrange $group 3 4}]
set step [ord::microns_to_dbu 1.0]
set farthest 0
set farthest_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "block" && ($y < $lower || $y > $upper)} {
    continue
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [list $x $y]
    }
  }
}
puts [format "spares: %d groups, %d cells; farthest row point %s um lies %.1f um from a group (reach %.1f um)" \
  [llength $groups] $cells [lmap v $farthest_point {format %.1f [ord::dbu_to_microns $v]}] \
  [ord::dbu_to_microns $farthest] $spare_reach]
if {[ord::dbu_to_microns $farthest] > $spare_reach} {
  error "rows lie beyond the spares' reach"
}

save_stage
