# The partition's pin-edge strips: obstructions that keep the partition's own wires off a strip
# along its pin edges, where the block's router lands its vias onto the pins. They steer the
# partition's routers only, so a stage that routes after them takes them away before it saves,
# or the abstract would carry them.

proc add_pin_edge_strips {} {
  global pin_edge_clearance
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {layer edge depth} $pin_edge_clearance {
    set depth [ord::microns_to_dbu $depth]
    set low [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $depth}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] $low [$die xMax] [expr {$low + $depth}]
  }
}

proc remove_pin_edge_strips {} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
