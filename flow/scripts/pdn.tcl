# Power grid

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bumps.tcl]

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

  # Join the M7 straps to the partitions' M6 supply pins
  define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

if {$level ne "partition"} {
  # Lay each rail's bumps on the final outline, the outermost within reach of every edge
  set die [$block getDieArea]
  set extent [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set starts {}
  foreach size $extent {
    set start [bump_lattice_start $size $bump_pitch $bump_edge_reach $bump_clearance]
    if {$start eq {}} {
      error "no bump lattice reaches every edge of a $size um side"
    }
    lappend starts $start
  }
  set bump_file [file join [file dirname $::env(STAGE_OUTPUT)] bumps.csv]
  set channel [open $bump_file w]
  puts $channel "net,x_um,y_um"
  set counts [dict create VDD 0 VSS 0]
  foreach {net offset} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
    for {set x [expr {[lindex $starts 0] + $offset}]} {$x <= [lindex $extent 0] - $bump_clearance} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {[lindex $starts 1] + $offset}]} {$y <= [lindex $extent 1] - $bump_clearance} {set y [expr {$y + $bump_pitch}]} {
        puts $channel [format "%s,%.3f,%.3f" $net $x $y]
        dict incr counts $net
      }
    }
  }
  close $channel
  puts "power: bump lattice from ($starts) um, [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps in $bump_file"
}

save_stage
