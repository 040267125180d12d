Global-route overflow before release 1.0
========================================

Both levels' global routes end with a few gcell edges one track over the adjusted
capacity, although the detailed routes that follow have no violation. The design plan
asks for no overflow before detailed routing, so this run looked for the cause before the
release run. It repeated only the first global route of each level, from the clock-tree
databases of the layouts built from commit 8b2e5e5, at 4 threads, with the flow's layer
adjustments and obstructions, and changed nothing in the flow.

Where the overflow lies
-----------------------

In the partition, five of the six edges lie in the gcell column from x = 66.69 to 67.26 um,
between y = 1.1 and 11.4 um. That column straddles the pin edge of the RPF SRAM
(x = 67.048 um) next to the spine edge, so it keeps only part of its M2 and M4 tracks and
reports a horizontal capacity of 10, or 2 to 4 where it lies wholly over the SRAM. The nets
through it are the SRAM's read-data pins, two to a gcell, and nets of the pruning-mask
logic (``s7_mask`` and the gates ahead of it) that join cells in the VLAN map's channel
(x = 23 to 29 um) with cells east of the RPF SRAM (x = 69 to 77 um), all within 10 um of
the spine edge. They cross both SRAM columns on M6, the only horizontal layer there, and
come down at the pin edge. The sixth edge lies beside the VLAN map's pin edge (x = 31.35 um).

In the block, the edges lie in the spine (y = 130.5 to 144.2 um), around the clock root at
x = 259.9 to 314.6 um and at x = 476 um. No clock net is among them. Most are long two-pin
nets that repair's buffers drive along the spine: table-bus response data from buffers at
x = 300 to 330 um into slice 2's response registers at x = 238 to 248 um, nets of the
configuration decoder between x = 230 and 300 um, and write data into slice 3's request
registers at x = 481 to 488 um from buffers at x = 390 to 421 um. Slice 2's registers
stand about 75 um from the logic that feeds them, west of the root, so their nets cross the
root's area, where the spine is busiest.

::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - Edges over
   * - rbp_port
     - as the flow runs it
     - 6
   * - rbp_port
     - 100 congestion rounds, no early end
     - 6
   * - rbp_port
     - M6 reserve 0 instead of 10%
     - 1
   * - rbp_top
     - as the flow runs it (13 after the flow's repair rounds)
     - 17
   * - rbp_top
     - 100 congestion rounds, no early end
     - 17
   * - rbp_top
     - M6 and M7 reserve 15% instead of 25%
     - 7

More rounds change nothing, and a smaller reserve only moves the count, so the overflow is
local and not a shortage of rounds. Every edge still has free tracks, and the detailed
router finished both levels with no violation. A smaller reserve was not adopted, since it
would hide the count without changing the placement that causes it.

Outcome
-------

The layouts of release 1.0 keep the flow as it was, and the rule stays unmet and listed.
The pruning-mask logic merges words from the pruning SRAMs at the west and east ends of
the row with the RPF result from the middle column, so some of its nets must cross SRAM
columns. The fix at the cause is in the arrangement: a column order that puts the RPF
column beside a pair of pruning SRAMs, or a placement region that keeps the merge next to
the RPF column and away from the spine edge, and in the block, placing each table-bus
slice's registers beside the logic that feeds them (a placement region for each slice), so
that repair does not string long nets through the root's area. Both change the placed
layouts of both levels and need a whole sign-off of each, so they are left for the
revision after the release.
