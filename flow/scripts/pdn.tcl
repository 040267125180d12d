# Power grid

source [file join [file dirname [info script]] load.tcl]

proc add_straps {grid layer values} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "partition"} {
  # Build rails and M5 and M6 straps, with the supply pins on M6
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_straps core M5 $strap_m5
  add_straps core M6 $strap_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Add a pair of M5 straps just inside each row end at an SRAM column's keep-out, unless a
  # regular pair stands over the rows within reach, so that no row end hangs a pitch from its vias
  if {[info exists row_end_reach]} {
    lassign $strap_m5 width spacing pitch offset
    set pair [expr {2 * $width + $spacing}]
    set die [$block getDieArea]
    set die_low [ord::dbu_to_microns [$die xMin]]
    set die_high [ord::dbu_to_microns [$die xMax]]
    set core_low [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set ends [dict create]
    foreach row [$block getRows] {
      set low [ord::dbu_to_microns [[$row getBBox] xMin]]
      set high [ord::dbu_to_microns [[$row getBBox] xMax]]
      if {$low > $die_low + 1.0} {
        dict set ends [format %.3f $low] start
      }
      if {$high < $die_high - 1.0} {
        dict set ends [format %.3f $high] end
      }
    }
    set added {}
    dict for {edge side} $ends {
      if {$side eq "start"} {
        set x [expr {$edge + $row_end_inset}]
        set reach_low $edge
        set reach_high [expr {$edge + $row_end_reach}]
      } else {
        set x [expr {$edge - $row_end_inset - $pair}]
        set reach_low [expr {$edge - $row_end_reach}]
        set reach_high $edge
      }
      set covered 0
      set first [expr {int(floor(($reach_low - $core_low - $offset) / $pitch)) - 1}]
      for {set index $first} {$index <= $first + 3} {incr index} {
        set regular [expr {$core_low + $offset + $index * $pitch}]
        if {$regular >= $reach_low && $regular + $pair <= $reach_high} {
          set covered 1
        }
      }
      for {set index $first} {$index <= $first + 3} {incr index} {
        set regular [expr {$core_low + $offset + $index * $pitch}]
        if {$x < $regular + $pair + $row_end_clearance && $x + $pair + $row_end_clearance > $regular} {
          set x [expr {$side eq "start" ? $regular + $pair + $row_end_clearance : $regular - $row_end_clearance - $pair}]
        }
      }
      set near [lsearch -all -inline -real -exact $added $x]
      if {!$covered && [llength $near] == 0} {
        add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
          -offset [expr {$x - $core_low}] -number_of_straps 1
        lappend added $x
      }
    }
    puts "power: M5 pairs at row ends, x = [lmap x $added {format %.3f $x}] um"
  }

  # Find the way SRAMs, which are read in every cycle
  set ways {}
  set way_low 1e9
  set way_high 0
  foreach inst [$block getInsts] {
    foreach wrapper $way_srams {
      if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
        lappend ways [$inst getName]
        set way_low [expr {min($way_low, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
        set way_high [expr {max($way_high, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
      }
    }
  }
  puts "power: denser straps over $ways"

  # Add M6 straps halfway between the core's across the rows of the way SRAMs
  lassign $strap_m6 width spacing pitch offset
  set first [expr {$offset + $pitch / 2 + ceil(($way_low - $offset - $pitch / 2) / $pitch) * $pitch}]
  set count [expr {int(floor(($way_high - $width - $first) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $first -number_of_straps $count

  # Add M5 straps over the way SRAMs. A macro grid that drew M6 as well would cut
  # the core's M6 straps at its edge and be left unconnected.
  define_pdn_grid -name way_srams -macro -instances $ways -voltage_domains CORE \
    -grid_over_boundary
  add_straps way_srams M5 $way_strap_m5
  add_pdn_connect -grid way_srams -layers {M4 M5}
  add_pdn_connect -grid way_srams -layers {M5 M6}

  # Join the other SRAMs' M4 rails to the M5 straps
  define_pdn_grid -name srams -macro -default -voltage_domains CORE
  add_pdn_connect -grid srams -layers {M4 M5}
} else {
  # Centre the bump pattern on the outline. Rows and columns alternate between the rails every
  # half pitch, VDD first, and no bump centre comes nearer an edge than half a pad.
  set die [$block getDieArea]
  set step [expr {$bump_pitch / 2}]
  set firsts {}
  set counts {}
  foreach size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] {
    set count [expr {int(floor(($size - 2 * $bump_edge_clearance) / $step + 1e-9)) + 1}]
    lappend counts $count
    lappend firsts [expr {($size - ($count - 1) * $step) / 2}]
  }
  set bump_file [file join [file dirname $::env(STAGE_OUTPUT)] bumps.csv]
  set channel [open $bump_file w]
  puts $channel "net,x_um,y_um"
  set rails [dict create VDD 0 VSS 0]
  foreach {net parity} {VDD 0 VSS 1} {
    for {set column $parity} {$column < [lindex $counts 0]} {incr column 2} {
      for {set row $parity} {$row < [lindex $counts 1]} {incr row 2} {
        puts $channel [format "%s,%.3f,%.3f" $net [expr {[lindex $firsts 0] + $column * $step}] [expr {[lindex $firsts 1] + $row * $step}]]
        dict incr rails $net
      }
    }
  }
  close $channel
  puts [format "power: first VDD bump at (%.3f, %.3f) um from the block's origin, first VSS bump at (%.3f, %.3f) um" \
    [lindex $firsts 0] [lindex $firsts 1] [expr {[lindex $firsts 0] + $step}] [expr {[lindex $firsts 1] + $step}]]
  puts "power: [dict get $rails VDD] VDD and [dict get $rails VSS] VSS bumps in $bump_file"

  # Build rails for the top's own cells and M7 to M9 straps over the whole block
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_straps core M7 $strap_m7
  add_straps core M8 $strap_m8
  add_straps core M9 $strap_m9
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Fill the gap beside each pair of M8 and M9 straps with a strap of the inset rail, in the bands
  # between each edge and that rail's outermost bumps, which are twice as far from the edge
  set inset_rail VSS
  set bands [list [expr {[lindex $firsts 0] + $step}] [expr {[lindex $firsts 1] + $step}]]
  set core [$block getCoreArea]
  foreach {layer values axis} [list M9 $strap_m9 0 M8 $strap_m8 1] {
    lassign $values width spacing pitch offset
    set extent [expr {$axis == 0 ? [ord::dbu_to_microns [$core dx]] : [ord::dbu_to_microns [$core dy]]}]
    set band [lindex $bands $axis]
    set band_offset [expr {$offset + 2 * $width + 2 * $spacing}]
    set band_width [expr {$pitch - 2 * $width - 3 * $spacing}]
    set low [expr {int(floor(($band - $band_offset - $band_width) / $pitch)) + 1}]
    set high_first [expr {int(ceil(($extent - $band - $band_offset) / $pitch))}]
    set high [expr {int(floor(($extent - $band_offset - $band_width) / $pitch)) - $high_first + 1}]
    foreach {first count} [list $band_offset $low [expr {$band_offset + $high_first * $pitch}] $high] {
      if {$count > 0} {
        add_pdn_stripe -grid core -layer $layer -nets $inset_rail -width $band_width -pitch $pitch -offset $first -number_of_straps $count
      }
    }
    puts [format "power: %d and %d %s straps of %s, %.2f um wide, in the %.2f um bands" $low $high $layer $inset_rail $band_width $band]
  }

  # Join the M7 straps to the partitions' M6 supply pins
  define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# The grid builder drops a strap that it can't fit, without a message: each row-end pair
# must have kept both of its straps
if {$level eq "partition" && [info exists row_end_reach]} {
  lassign $strap_m5 width spacing pitch offset
  set m5 [[ord::get_db_tech] findLayer M5]
  set centres [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
          dict lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}] $net_name
        }
      }
    }
  }
  foreach x $added {
    set nets {}
    foreach centre [list $x [expr {$x + $width + $spacing}]] {
      set key [ord::microns_to_dbu $centre]
      if {[dict exists $centres $key]} {
        lappend nets {*}[dict get $centres $key]
      }
    }
    if {[lsort -unique $nets] ne {VDD VSS}} {
      error [format "the row-end pair at x = %.3f um kept only {%s}" $x [lsort -unique $nets]]
    }
  }
  puts "power: every row-end pair kept both straps"
}

save_stage
