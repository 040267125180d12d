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

One arrangement tried after the release
---------------------------------------

To judge the partition's fix before the next revision, the partition alone was placed and
globally routed once more (same netlist, 8 threads, not signed off) with the four pruning
SRAMs side by side, so that the pruning-mask multiplexer reads all four from one channel:
columns from west to east of pruning 2 and 3, pruning 0 and 1 (the two facing each other),
RPF and way 0, way 1, and the VLAN map alone at the east edge. The floorplan sized the
channels as 15.12, 11.23 and 7.78 um and placed 53.8% of the core outside the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 order
     - Pruning SRAMs side by side
   * - edges over, first global route
     - 6
     - 2
   * - edges over, after the two repair rounds
     - 4, then 7
     - 9, then 11
   * - setup after placement, after global route (ps)
     - +31.1, +30.1
     - +38.1, +37.2
   * - hold after global route (ps)
     - +11.9
     - +12.0

The crossing at the RPF pin edge is gone, and setup gains about 7 ps, but the edges left
after repair move to the data edge (x = 65 to 87 um, the top four rows), where the repair
rounds' hold buffers gather under the pins (in the top 5 um, 1,121 hold buffers against
1,078, and 270 against 230 between x = 65 and 87 um; 2,653 against 2,530 in all), with one
more edge at the VLAN map's pin edge beside the east edge. The order alone therefore does
not clear the overflow: the next revision also needs room for those buffers under the data
edge.

A second try added two more rows left out under the data edge (four in place of two). The
floorplan then grew the partition to 122.688 x 119.340 um (14,642 um2, over the goal of
14,550 um2), so it cannot be adopted as it stands, but its global route ended with 3
edges over after the repair rounds, none at the data edge (two at the RPF SRAM's top
corner, one at pruning 0's), and setup of +46.5 ps and hold of +12.0 ps. Room for the
repair buffers under the data edge within the same outline, for example a placement
density limit in the top rows, is the next thing to judge at global route.

A third try kept the outline and the pruning SRAMs side by side, and limited the cell
density to 50% over the top 5 um during global placement only (a placement blockage with a
density limit, taken away before detailed placement, whose checker counts the taps under it
as misplaced). Placement used 53.9% of the core outside the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Side by side, density limit under the data edge
   * - edges over: first global route, after repair rounds 1 and 2
     - 6, 4, 7
     - 0, 2, 1
   * - setup and hold after global route (ps)
     - +30.1, +11.9
     - +50.3, +11.9
   * - setup and hold by the flow's last report (ps)
     - +44.3, +12.5
     - +57.8, +11.7
   * - router violations
     - 0
     - 0

The first global route is clean, and the one edge left after repair lies in the pruning
SRAMs' shared channel (x = 27.4 um, y = 15.4 um). Setup gains 13.5 ps and hold loses
0.8 ps. Neither the partition's IR drop nor the block was run on this layout. It is the
candidate for the next revision, together with a fix for the block's spine.

For the block, one try held each table-bus slice's registers in the spine beside its column
of partitions (an inclusive placement region for each slice, from the layouts of release
1.0 otherwise). The placer then moved about 700 other cells, the drop counters among them,
out of the spine into the plain channel between partitions 0 and 1 (x = 130 to 150 um,
y = 150 to 180 um), where the global route found up to 287% of what detailed routing can
fill and stopped (GRT-0232). A region for the slices needs room kept in the spine for the
logic that it displaces, or regions for the counters too.

Revision 1.1: both levels cleared
---------------------------------

This revision adopts fixes at both levels and makes the global-route stage count the edges
over after every route and stop before detailed routing while the last route leaves any
(``stop_on_overflow``). The guard was seen to stop once: the block routed afresh after its
repair rounds (below) ended with 5 edges, and the stage failed with
``5 gcell edges over the adjusted capacity before detailed routing``. The count comes from
the router's markers, which the stage clears before each route, since a route that finds
no overflow stores none and leaves the earlier route's markers in place.

Partition
~~~~~~~~~

The partition takes the third arrangement tried after release 1.0: the four pruning SRAMs
side by side (columns from west to east: pruning 2 and 3, pruning 0 and 1, RPF and way 0,
way 1 over the node pocket, and the VLAN map alone at the east edge) and the cell density
held to 50% in the top 5 um during global placement. Its incremental routes after the two
repair rounds still left an edge or two (first at x = 27.4 um, y = 15.4 um, in the pruning
SRAMs' channel), so the stage routes the repaired placement afresh (``reroute_after_repair``),
which left none on every layout of this arrangement that the revision adopted. The first
column below is release 1.0; the second the first layout of the new arrangement; the third
the revision's layout, with the row-end pair fix (Partition IR drop at the power virus, in
Runs) and the repair stage on the extracted route, which comes after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - New arrangement, first layout
     - Revision 1.1
   * - edges over: first route, repair rounds 1 and 2, route afresh
     - 6, 4, 7, (not run)
     - 0, 2, 1, 0
     - 1, 1, 1, 0
   * - setup / hold after global route (ps)
     - +30.1 / +11.9
     - +49.1 / +11.1
     - +39.6 / +10.4
   * - setup / hold by the flow's last report (ps)
     - +44.3 / +12.5
     - +59.8 / +11.8
     - +46.8 / +16.8
   * - placed cells, share of the core outside the SRAMs
     - 53.7%
     - 53.9%
     - 53.9%
   * - router violations
     - 0
     - 0
     - 0

Routing afresh is not a cure in general: in the layouts of the IR series with the row-end
pairs, the route afresh ended with 2 edges (Partition IR drop at the power virus, in Runs),
and the stage would have stopped there.

Block
~~~~~

The block's edges lie in the spine around its centre (x = 228 to 315 um) and at
x = 475 um. Routing the repaired block afresh (18 edges) showed that they are not left over
from the incremental routes. Their gcell columns repeat at 10.83 um, the pitch of the M7
strap pairs: there each strap's via stacks down to the M2 rails take most of the
horizontal and vertical tracks (horizontal capacity 9 to 17 against about 21 beside them;
vertical 2 to 3), and the drop counters, configuration decoder and table-bus slices, placed
at up to the placement density of 0.55 in the spine's centre, need those tracks for their
pins and short nets. Each try below rebuilt the block from its floorplan with the release
partition's views, at 4 threads, to the end of global route. Setup and hold are the flow's
figures after global route.

.. list-table::
   :header-rows: 1

   * - Block placement
     - Edges over: first route, repair rounds 1 and 2, route afresh
     - Setup / hold (ps)
   * - release 1.0 (density 0.55)
     - 17, 13 after the rounds, 18
     - +30.6 / +10.9
   * - each slice's registers held within 50 um of its column's spine pins
     - 87 or more; setup -46.4 ps after the tree
     - not routed further
   * - density 0.40
     - 9, 8, 5, 5
     - +25.9 / +10.0
   * - density 0.30
     - 1, 1, 1, 5
     - +12.6 / +10.0
   * - density 0.40, padding 2 sites
     - 1, 3, 1, 2
     - +24.7 / +10.0
   * - density 0.55, no cell under an M7 strap
     - 1, 0, 0, 0
     - +15.4 / +9.9
   * - density 0.40, padding 2 sites, no cell under an M7 strap
     - 0, 0, 0, 2
     - +24.6 / +10.3
   * - density 0.40, no cell under an M7 strap (adopted)
     - 2, 0, 0, 5
     - +38.6 / +10.4

Regions for the table-bus slices broke the scan chain that runs through them (a shift path
from slice 1 to slice 3 over 260 um) and crowded the spine elsewhere. A lower density alone
left edges at the strap columns. Keeping cells from under the M7 straps during global
placement (a placement blockage over each strap pair, taken away before detailed placement
so that the taps under it stay legal) cleared the edges after the repair rounds in every
try. Routing the repaired block afresh left more edges than the incremental routes, so the
block keeps the incremental routes. With the new partition's views, density 0.55 and the
keep-out left 2 edges after the repair rounds and stopped; density 0.40 and the keep-out
left none (first route 2, rounds 1 and 0).

The spread spine moved the configuration decoder's cells apart, and the paths from the
input ``cfg_out_ready`` to ``u_cfg.send_data_q`` and ``u_cfg.out_data_q`` took hold buffers in
the last repair round. With repair aiming 10 ps over the setup target the block ended at
+10.2 ps by the flow and flat timing at +7.8 ps, on that path. Repair now aims 30 ps over,
as in the partition: the block ended at +46.0 / +12.5 ps by the flow and flat timing at
+43.1 / +11.8 ps.
On the revision's final partition the block's global route left no edge after any route,
its repair stage's detailed route no violation, and the block ends at +54.5 / +12.9 ps by
the flow and flat timing at +52.6 / +12.9 ps (release 1.0: +37.5 / +14.6 and +36.7 /
+12.5 ps).
