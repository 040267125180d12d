Partition IR drop at the power virus
====================================

The first whole sign-off of the partition with its power window set (the virus, 4808.4
to 5569.6 ns of the workload run, 31.9 mW) failed IR on both rails, against the
partition's share of 0.8% (5.6 mV)::

    fail drop/VDD: 25.274 % (at most 0.8), 177 mV at input4318 (62.883, 123.39)
    fail drop/VSS: 12.498 % (at most 0.8), 87.5 mV at hold8299 (64.989, 123.66)

All 1,236 nodes over 5.6 mV but nine lay on the rails at 123.39 and 123.66 um, the two
rows under the 0.4 um data-edge pins. The grid had dropped nearly every via stack onto
those rails, since the stacks would touch the pins: two vias from M2 to M3 on each,
against 24 on every other rail. Those rows were fed along their rails from the far ends.

With those rows left out, the worst node was still 6.1 mV on VDD, on a BUFx12f clock
buffer (``clkbuf_3_4__f_clk``) at the east end of a row that stops at the halo of the
pruning bank 0 column. The drop climbed from 1.6 mV at the last M5 strap (x = 92.99 um)
to 6.1 mV over the 4.6 um of M1 and M2 rail beyond it.

Two changes were made to the floorplan and the grid:

* The core stops two rows (0.54 um) short of the data edge.
* The M5 straps run at a 2.7 um pitch instead of 5.4 um, so that a rail ends at most
  about 2.7 um beyond a via stack.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD (mV)
     - VSS (mV)
     - Worst node
   * - first whole run
     - 177
     - 87.5
     - top rows, under the data-edge pins
   * - the same run, top rows left out of the count
     - 6.14
     - 5.08
     - ``clkbuf_3_4__f_clk`` (96.93, 34.29)
   * - rows cut and M5 at 2.7 um
     - 1.60 (0.23%)
     - 1.78 (0.25%)
     - ``clkbuf_leaf_5_clk`` (126.31, 75.06) for VSS

The second row was read from the first run's node voltages, not from a run of its own.
The fix cost nothing in timing: the routed partition's flow report went from setup
+40.4 ps and hold +9.0 ps to +45.5 ps and +7.2 ps, with no router violations, and
sign-off's slack check passed. SRAM power here is only what the typical-only Liberty
views and the configuration's added read power give, so both drops are estimates.

Regular grid at the 54% outline
-------------------------------

On the 54% outline (Outline at 54% utilization) the M5 straps went back to the M6 pitch of
5.4 um, the pitch that the average current needs, since the 2.7 um pitch took M5 tracks from
the whole partition. Each local fix below was judged by sign-off's own power and IR checks
(``signoff run signoff/rbp_port.toml --only power,ir``), at the virus's 32.1 to 32.2 mW.

With the regular grid alone, both rails stayed inside the 5.6 mV share, with two hot spots::

    pass drop/VDD: 0.54543 % (at most 0.8), 3.82 mV at input4355 (58.131, 116.91)
    pass drop/VSS: 0.58143 % (at most 0.8), 4.07 mV at input4355 (58.131, 117.18)

* The top rows under the data edge, from x = 50 to 66 um, where the port and hold buffers
  of the egress and ingress pins stand closest. Along x the drop rose smoothly to its peak,
  not between the M5 straps, and at x = 58 um it climbed from 1.5 mV at the last M6 pair
  (y = 113.9 um) to 3.8 mV over the 3 um of M5 above it. The rows were fed through M5 from
  that pair alone.
* A clock buffer (``clkbuf_0__06553_``) at the east end of a row beside way 1, 3.63 and
  3.81 mV. The regular M5 pair nearest that row end lay in the SRAM's keep-out, past the
  end of the rails, so the rail hung 4.5 um beyond the last pair that it reached.

Two fixes were made, one after the other:

1. A pair of M5 straps stands just inside each row end at an SRAM column's keep-out, unless
   a regular pair stands over the rows within 1 um of it. This added seven pairs, at
   x = 18.838, 28.964, 47.864, 69.166, 76.160, 95.060 and 116.362 um.
2. The M6 straps start at 2.913 um instead of 0.513 um, so that the last pair stands at
   116.3 um, 1.5 um below the top row. No strap was added, and M6 keeps its tracks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst node
     - Row end beside way 1 (mV)
   * - regular, M5 and M6 at 5.4 um
     - 3.82
     - 4.07
     - port buffers under the data edge, (58.1, 116.9)
     - 3.63, 3.81
   * - with the row-end pairs
     - 3.65
     - 3.77
     - port buffers under the data edge, (58.1, 116.9)
     - 1.55, 0.52
   * - and the M6 pairs moved by 2.4 um
     - 2.26
     - 2.25
     - clock buffers ``clkbuf_5_24__f_clk`` (80.2, 114.8) and ``clkbuf_5_18__f_clk``
       (89.4, 28.1)
     - 1.13, 1.98

The timing of each step, by the flow's last report at SS and FF, is below. Each grid moved
the placement, and the routed partition's worst setup path (from ``ig_in_bytes`` to the
ingress header register) moved with it. The second fix lost 7.2 ps of setup against the
first. It was won back before any other change by having repair aim 30 ps over the
setup target instead of 10 ps, which gave +44.3 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
   * - regular grid
     - +30.5 / +13.5
     - +26.1 / +11.8
     - not run
   * - with the row-end pairs
     - +35.1 / +11.1
     - +30.2 / +12.6
     - not run
   * - and the M6 pairs moved
     - +27.9 / +13.1
     - not built
     - not run
   * - and repair aiming 30 ps over the target
     - +44.3 / +12.5
     - +37.5 / +14.6
     - +36.7 / +12.5

Flat timing was run on the last layouts only at the time, since each rebuild replaced the
previous netlists before it was timed.

Flat timing around each fix
---------------------------

Before release 1.0 both levels were rebuilt three more times from the same synthesized
netlists, at the same 8 layout threads, each with the partition's settings taken back to
one step of the series (only ``flow/rbp_port.tcl`` changed: the row-end pairs left out,
the M6 offset at 0.513 um, repair aiming 10 ps over), and each pair of final netlists was
timed flat in ``func`` at SS and FF (``make flat-timing``). The last row is the release
layout. Level figures are the flow's last report, flat figures the flat timing check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
   * - regular grid
     - +28.0 / +11.8
     - +31.0 / +15.2
     - +31.4 / +11.8
   * - with the row-end pairs
     - +35.1 / +11.1
     - +30.2 / +12.6
     - +30.2 / +11.7
   * - and the M6 pairs moved
     - +27.9 / +13.1
     - +33.6 / +13.9
     - +37.3 / +13.1
   * - and repair aiming 30 ps over the target
     - +44.3 / +12.5
     - +37.5 / +14.6
     - +36.7 / +12.5

The rows with the row-end pairs and with the M6 pairs moved equal the figures recorded
when those layouts were first built. The regular-grid row does not: it was first built
before the rest of this revision's flow was in place (+30.5 / +13.5 and +26.1 / +11.8 at
the levels), and the difference was not traced.

Measured this way, the rule that no fix loses slack was not kept at every step. The
row-end pairs lost 1.2 ps of flat setup, 0.8 ps of the block's setup and 2.6 ps of its
hold, and 0.7 ps of the partition's hold, and these were not won back before the next
fix. Moving the M6 pairs gave the flat setup back with 5.9 ps to spare but lost 7.2 ps of
the partition's setup, which the repair margin then won back. Against the regular grid,
the release layout ends 16.3 ps ahead in the partition's setup, 0.7 ps ahead in its hold,
6.5 ps ahead in the block's setup and 5.3 ps ahead flat, with flat hold 0.7 ps ahead, and
0.6 ps behind in the block's own hold (+14.6 against +15.2 ps by the flow; +14.7 ps at
sign-off). Against the step before it, the repair margin lost 0.6 ps of flat setup and
hold. Every figure stays positive, and these small losses are listed, not fixed.

On the final layout the partition's whole sign-off read 2.43 mV on
VDD at ``clkbuf_5_9__f_clk`` (63.7, 111.5) and 2.15 mV on VSS at ``clkbuf_5_3__f_clk``
(7.8, 91.3), 43% and 38% of the share. The remaining worst nodes are clock buffers of the
partition's tree. They were not spread, and no further fix was made.

Revision 1.1: a dropped strap, and the series on the new arrangement
-----------------------------------------------------------------------

Revision 1.1 stands the four pruning SRAMs side by side and changes the block's placement
(Global-route overflow before release 1.0, in Runs). Drops below marked quick are the
router's own analysis (``make build/ir_map/port_routed/VDD.png``, a uniform activity scaled
to 32 mW), which reads lower than sign-off: 3.55 mV where sign-off read 4.40 mV, and
2.85 mV on release 1.0's partition, where sign-off read 2.43 mV.

A hot spot from a dropped strap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hot spot before. Sign-off's IR check on the first layout of the new arrangement
(``signoff run signoff/rbp_port.toml --only power,ir``, 31.9 mW) passed with 4.40 mV on VDD
at ``clkbuf_1_0_0_clk`` (75.87, 62.37), 79% of the 5.6 mV share, and 2.62 mV on VSS at
``rebuffer9459`` (58.455, 99.36); release 1.0 read 2.43 and 2.15 mV. The 16 nodes over
3.5 mV all lay on the VDD rail at y = 62.37 um between x = 74.5 and 76.5 um, the row end
beside way 1's pin keep-out (the rails end at x = 76.572 um), where the clock tree's BUFx12f
now stood.

Cause. The row-end pair planned there (VSS at x = 76.160 um, VDD at 76.352 um) kept only its
VSS strap: the grid builder dropped the VDD strap, whose edge stood 0.128 um from the regular
VSS strap at 76.600 um, without a message. That end's VDD rails reached no M5 strap nearer
than x = 71.392 um. Release 1.0 had the same pair at the same place, with no large cell
beside it, and no other pair lost a strap in either arrangement.

Change. A row-end pair keeps 0.3 um from a regular pair (``row_end_clearance``), which puts
this one at x = 75.988 and 76.180 um, and the grid stage checks after the grid builder that
each row-end pair kept both straps, and stops otherwise. With the old clearance the stage
stopped: ``the row-end pair at x = 76.160 um kept only {VSS}``.

After. Quick drop on the revision's layout 2.67 mV on VDD and 2.49 mV on VSS, both at
``clkbuf_4_10__f_clk`` (84.51, 29.43), against 3.55 and 2.67 mV before. Sign-off's figures
are those of the release 1.1 run (Release 1.1, in Runs).

Repair on the extracted route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pair fixed, the partition's flow report read +56.2 / +7.3 ps: the extracted wires
of the detailed route left the egress data inputs (``eg_in_data[415]`` to
``u_egress.high_q[415]``) 4.7 ps under the 12 ps that global route's repair aims at. The
partition now ends with the block's repair stage on the extracted route (``9_eco``, in the
functional mode): hold was +5.2 ps there, 539 hold buffers took it to +16.5 ps, and the
detailed route ended clean. The flow's last report reads +46.8 / +16.8 ps.

Its first version routed the partition's repairs over the pin-edge strips, which the route
stage takes away once it has routed: an M6 wire reached 118.624 um, within the 1 um strip
under the data edge, and the abstract carried it. The block's router then left 6
violations, two of them shorts between the wires onto ``eg_out_data[337]`` and
``eg_out_data[340]`` of partitions 1 and 5 on M6, which sign-off's routing check failed
(``signoff run signoff/rbp_top.toml --only placement,routing,power,slack``). The repair
stage now puts the strips back while it routes, and stops when its last detailed route
leaves any router violation; on that block it stopped with
``6 router violations after the last detailed route``. The partition's highest M6
obstruction in the abstract is now 117.728 um.

The series on the new arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The series was built again on the new arrangement, with the pair fix and the repair stage in
every step, from the same synthesized netlists: the regular grid (row-end pairs left out,
M6 offset 0.513 um), then with the row-end pairs, then with the M6 pairs moved, which is the
revision's layout. Each step rebuilt both levels and was timed flat in ``func``
(``make flat-timing``), with the global-route stage's stop set aside for the first two so
that they could be timed. Repair aims 30 ps over the setup target at both levels in every
step. The first two steps ran at 4 threads and the third at 8; the same partition and the
same block built at 4 and at 8 threads gave identical layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
     - Quick drop VDD / VSS (mV)
     - Edges over before detailed routing, partition / block
   * - regular grid
     - +33.5 / +14.1
     - +26.9 / +12.8
     - +17.8 / +12.8
     - 3.16 / 2.86
     - 2 / 1
   * - with the row-end pairs
     - +48.9 / +12.7
     - +52.5 / +12.6
     - +58.6 / +12.6
     - 2.30 / 2.32
     - 2 / 0
   * - and the M6 pairs moved (revision 1.1)
     - +46.8 / +16.8
     - +54.5 / +12.9
     - +52.6 / +12.9
     - 2.67 / 2.49
     - 0 / 0

Measured this way the rule that no fix loses slack is not kept. The row-end pairs gained
15.4 ps of the partition's setup, 25.6 ps of the block's and 40.8 ps flat, and lost 1.4 ps of
the partition's hold and 0.2 ps of the block's and of flat hold. Moving the M6 pairs gained
4.1 ps of the partition's hold, 2.0 ps of the block's setup and 0.3 ps of the block's and
flat hold, lost 2.1 ps of the partition's setup and 6.0 ps flat, and read 0.37 mV more on
VDD by the quick analysis; it is the only step whose global routes ended clean at both
levels, which the flow requires before detailed routing. These losses were not won back,
and are listed. The block's and flat setup are set by the paths from the configuration
input ``cfg_out_ready``, whose hold buffers follow the block's placement, which follows the
partition's views, so every step of the partition moves them. Against the regular grid the
revision's layout is ahead at every figure: partition +13.3 / +2.7 ps, block +27.6 /
+0.1 ps, flat +34.8 / +0.1 ps, and 0.49 / 0.37 mV lower by the quick analysis.

An earlier build of the same series, without the repair stage and with the dropped strap
still in the way in the two steps that have row-end pairs, read: regular grid +49.3 / +10.5,
+46.0 / +13.8, flat +38.3 / +11.1; with the row-end pairs +54.8 / +11.9, +63.7 / +14.4,
flat +63.7 / +11.9 (quick drop 4.71 / 2.50 mV); with the M6 pairs moved +59.8 / +11.8,
+46.0 / +12.5, flat +43.1 / +11.8 (3.55 / 2.67 mV).

Revision 1.2: each loss won back before the next fix
----------------------------------------------------

Revision 1.1 kept the two fixes of the series above although each lost slack at one figure.
Revision 1.2 wins each loss back by the repair targets before the next fix is taken, so that
every figure after a fix is at least the figure before it. Each step rebuilt both levels from
the same synthesized netlists and was timed flat in ``func`` (``make flat-timing
FLAT_MODES=func``); partition and block figures are the flow's last report, flat figures the
SS setup and FF hold of flat timing, and drops the quick analysis. The first two rows are
those of the series above (session builds of revision 1.1's flow). The later rows were built
in scratch checkouts of revision 1.1 with only the settings named changed, the first four rows
at 4 threads and the last two at 8 (the last row's partition is the fifth row's), and the
fourth to sixth rows with the partition's route afresh only where the repair rounds left
edges over. That rule changes none of the first three rows: each partition there was routed
afresh because its repair rounds had left edges over, and the block does not route afresh. Margins are the partition's
and then the block's, setup / hold, in ps over the target.

.. list-table::
   :header-rows: 1

   * - Step
     - Margins
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
     - Quick drop VDD / VSS (mV)
     - Edges over before detailed routing, partition / block
   * - regular grid
     - 30 / 12, 30 / 10
     - +33.5 / +14.1
     - +26.9 / +12.8
     - +17.8 / +12.8
     - 3.16 / 2.86
     - 2 / 1
   * - fix 1: with the row-end pairs
     - 30 / 12, 30 / 10
     - +48.9 / **+12.7**
     - +52.5 / **+12.6**
     - +58.6 / **+12.6**
     - 2.30 / 2.32
     - 2 / 0
   * - fix 1, hold won back
     - 30 / 15, 30 / 11
     - +49.1 / +16.0
     - +46.5 / +13.9
     - +46.5 / +13.9
     - 2.25 / 2.30
     - 1 / 1
   * - fix 2: and the M6 pairs moved
     - 30 / 15, 30 / 11
     - **+24.8** / +18.2
     - **+26.4** / +13.9
     - **+32.8** / +13.9
     - 2.60 / 2.47
     - 0 / 0
   * - fix 2, setup won back, first try
     - 45 / 15, 40 / 11
     - +55.4 / +16.2
     - **+45.8** / **+13.8**
     - +49.0 / **+13.8**
     - 2.52 / 2.41
     - 0 / 0
   * - fix 2, setup and hold won back (revision 1.2)
     - 45 / 15, 50 / 14
     - +55.4 / +16.2
     - +59.6 / +16.8
     - +63.8 / +16.2
     - 2.52 / 2.41
     - 0 / 0

Figures in bold are under the step that each fix started from: the regular grid for fix 1,
and fix 1 with its hold won back for fix 2.

- Fix 1, the row-end pairs, lost 1.4 ps of the partition's hold and 0.2 ps of the block's
  and flat hold at the old margins. The partition's hold target 15 ps and the block's 11 ps
  won it back: every figure of the third row is at or above the regular grid's.
- Fix 2, moving the M6 pairs, then lost 24.3 ps of the partition's setup, 20.1 ps of the
  block's and 13.7 ps flat: the routed partition's worst paths (the ingress byte count and
  header register) and, through its views, the block's paths from the ingress inputs into the
  partitions moved with the new placement. The partition's setup target of 45 ps won back the
  partition and flat setup, but the block still missed the third row by 0.7 ps of setup
  (``ig_in7_valid`` into ``u_port7`` at +45.8 ps, the partition view's setup arc and the input
  buffer) and 0.1 ps of hold (a slice's ``req_target_q`` into a ``req_valid_q`` scan input,
  +13.8 ps). The block's targets of 50 ps and 14 ps won both back. In the last row every
  figure is at or above the third row's, and so above the regular grid's.
- The drop: fix 1 took the quick drop from 3.16 / 2.86 to 2.25 / 2.30 mV. Fix 2 reads 0.27 /
  0.11 mV more than fix 1 by the quick analysis; it is kept because it is the step whose
  global routes end with no edge over at both levels, which detailed routing requires (the
  third row ends with one edge at each level). Sign-off's figures for the last row are those
  of the release 1.2 run (Release 1.2, in Runs).

Cost of the wider margins, by the flow's design area in the last report (SRAMs and, at the
block, the partitions' outlines included): the partition 11,274 um2 at the fourth row and
11,296 um2 at the last (revision 1.1: 11,232 um2); the block 120,014 and 120,195 um2
(revision 1.1: 120,024 um2), 171 um2 more of its own cells than the fourth row.

A hot spot that the win-back made (open)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's IR check in the release 1.2 run read 2.94 mV on VDD and 2.59 mV on VSS (52% and
46% of the 5.6 mV share), against 2.40 and 2.52 mV in release 1.1. The VSS worst is where it
was, at the port buffers under the data edge (58.2, 117.7). The VDD worst moved: of the 16
nodes over 2.5 mV, 11 lie on the VDD rail at y = 88.83 um between x = 110.6 and 112.0 um and
5 around the BUFx12f clock buffer ``clkbuf_4_4__f_clk`` at (25.8, 101.8) um. At the first
spot the clock tree's leaf buffer
``clkbuf_leaf_5_clk`` (BUFx12f, row below) and the repair buffer ``rebuffer4087``
(BUFx12f in SLVT, row above) share the rail, 1.4 to 2.8 um from the VDD straps at x = 109.19
and 114.59 um of the regular 5.4 um pitch. The repair buffer is one that the wider setup
target placed. The quick analysis, with its uniform activity, does not show this spot (its
worst is 2.52 mV at another clock buffer). No fix was made in this revision: the spot is
inside the share, and a local fix (a pair of M5 straps placed beside large drivers after
repair, or keeping repair's largest buffers off the rails of clock buffers) needs its own
step of the series, with the no-loss rule, before the next release.

Tries after release 1.2: clock buffers under the strap pairs (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, scratch checkouts of commit f0b93dc tried a local fix at the clock
buffers: in the clock-tree stage, before legalization, each clock buffer moved to the nearest
M5 strap pair (its centre between the VSS and VDD straps) and stayed fixed after
legalization, so that its current reaches the grid without running along the rails. Both
levels were rebuilt at 8 threads and timed flat in ``func``; sign-off's drop is
``signoff run signoff/rbp_port.toml --only power,ir`` on each partition. The release row is
the step that each try starts from.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
     - Quick drop VDD / VSS (mV)
     - Sign-off drop VDD / VSS (mV)
   * - release 1.2
     - +55.4 / +16.2
     - +59.6 / +16.8
     - +63.8 / +16.2
     - 2.52 / 2.41
     - 2.94 / 2.59
   * - 427 clock buffers moved to the nearest VDD strap of any length
     - **+52.5** / +16.9
     - +61.0 / +16.8
     - +64.8 / +16.8
     - 2.74 / 2.42
     - 2.82 / 2.56
   * - only to straps that run over the whole cell
     - **+53.4** / +17.5
     - **+52.0** / +16.9
     - **+55.5** / +16.9
     - 2.09 / 2.12
     - 2.45 / **2.66**
   * - and the partition's setup target at 55 ps
     - **+43.6** / +17.2
     - +61.0 / **+16.5**
     - **+62.8** / +16.5
     - 2.04 / 2.15
     - not run

The first try chose the nearest VDD strap of any length, so buffers beside the way SRAMs
could go under a strap that stops at the SRAM; the second keeps to straps that cross the
whole cell. With it, sign-off's VDD worst fell from 2.94 to 2.45 mV and moved back to the
port buffers under the data edge, the clock-leaf spot gone; VSS rose from 2.59 to 2.66 mV at
the same port buffers. Setup fell at every level (the partition's ingress paths, and the block's
ingress inputs into the partitions), and a partition setup target of 55 ps did not
win it back: the partition ended 9.8 ps lower than at 45 ps, which shows how far the routed
result moves with each new placement. Global routes: 0 edges over before detailed routing
at both levels in every try (the second try's partition after a route afresh). The fix is
not adopted; it needs a win-back that holds every figure, for example repair on the routed
partition aimed at the figure of the step before, before it can go into a release.

Revision 1.3: the largest clock buffers under the strap pairs after the routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hot spots before (release 1.2, sign-off's drop at the virus): VDD 2.94 mV on the rail at
y = 88.83 um between x = 110.6 and 112.0 um, where the BUFx12f clock leaf buffer
``clkbuf_leaf_5_clk`` (18.5 uW at the virus) and the BUFx12f repair buffer ``rebuffer4087``
(9.8 uW) share the rail midway between two strap pairs; 2.69 mV at the BUFx12f clock buffer
``clkbuf_4_4__f_clk`` (25.8 uW) at (25.8, 101.8) um, 3.0 and 2.4 um from the pairs either
side. Cause: the 36 BUFx12f clock buffers draw 17 to 26 uW each at the virus (the 382 BUFx4f
leaf-cluster buffers 7 uW, the 9 BUFx8 9 uW, by sign-off's power check) and stand wherever
the clock tree put them, up to 2.7 um along the rails from a pair. VSS 2.59 mV at the port
buffers under the data edge (58.2, 117.7).

Change (revision 1.3): in the first round of the partition's repair on the routed design, each
BUFx12f clock buffer moves to the nearest M5 strap pair that runs over the whole cell and stays
fixed there after legalization; the nets that the move touches are routed again in that round.
The wins-back that hold every figure are in the same flow: the partition's last round of
routed repair aims hold at 17 ps, the block's routed repair aims setup at 66 ps, and a new
stage repairs the routed block's hold to 17 ps under every mode's constraints.

Each row was built in a scratch checkout of commit eee10f7 that held release 1.2's build, with
only the settings named changed, at 8 threads (the third and sixth rows at 4); every stage that
the change does not reach gave byte-identical DEFs to release 1.2's. Both levels were timed
flat in ``func``; figures are the flow's last report, flat timing's SS setup and FF hold, the
quick analysis and, where run, sign-off's drop (``signoff run signoff/rbp_port.toml --only
power,ir``). Every global route ended with no edge over before detailed routing, which the
flow requires. Bold: under release 1.2's figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Block setup / hold (ps)
     - Flat setup / hold (ps)
     - Quick drop VDD / VSS (mV)
     - Sign-off drop VDD / VSS (mV)
   * - release 1.2
     - +55.4 / +16.2
     - +59.6 / +16.8
     - +63.8 / +16.2
     - 2.52 / 2.41
     - 2.94 / 2.59
   * - every clock buffer moved in the routed repair (424 of 427)
     - **+50.6** / **+16.1**
     - **+38.5** / **+16.5**
     - **+40.0** / **+16.1**
     - 2.18 / 2.39
     - not run
   * - the 36 BUFx12f moved in the clock-tree stage, before repair
     - **+51.6** / +16.7
     - **+58.4** / +16.9
     - **+63.2** / +16.7
     - 1.90 / 2.16
     - not run
   * - the 36 BUFx12f moved in the routed repair
     - +56.9 / **+15.3**
     - +64.6 / **+16.7**
     - +65.4 / +16.7
     - 2.26 / 2.39
     - 2.55 / 2.69
   * - and both routed rounds aim hold at 17 ps
     - **+53.8** / +17.1
     - +60.1 / **+16.6**
     - **+60.5** / +16.6
     - 2.66 / 2.74
     - not run
   * - and the block's hold target 17 ps at every stage
     - **+53.8** / +17.1
     - **+57.5** / +19.9
     - **+57.5** / +17.1
     - 2.66 / 2.74
     - not run
   * - the 36 moved, the last routed round aims hold at 17 ps
     - +59.2 / +17.2
     - +61.8 / **+16.7**
     - **+61.8** / +16.7
     - 2.18 / 2.39
     - 2.58 / 2.74
   * - and the block's routed repair aims setup at 66 ps, then hold at 17 ps under every
       mode (revision 1.3)
     - +59.2 / +17.2
     - +62.7 / +19.8
     - +66.1 / +17.2
     - 2.18 / 2.39
     - 2.58 / 2.74

- Moving every clock buffer after routing lost 4.8 ps of the partition's setup on the ingress
  inputs (``ig_in_valid`` into ``head_bytes_q``) and, through the partition's views, 21 ps of
  the block's (``ig_in7_valid`` into ``u_port7``): the leaf-cluster buffers' moves changed the
  capture clock of the ingress registers, and legalization shifted the cells around 424 moves.
- Moving only the 36 BUFx12f in the clock-tree stage lets placement repair and route the
  partition anew; it lost 3.8 ps of the partition's setup.
- Moving the 36 BUFx12f in the routed repair leaves every earlier stage as it was. Setup rose
  at every level; hold fell at the partition's egress data inputs (``eg_in_data[332]`` into
  ``high_q[332]``, +15.3 ps), whose capture clock moved by about a picosecond, and in the
  block, whose placement changed with the partition's views (the scan hop from
  ``count_q[39][2]`` into ``count_q[39][1]``, +16.7 ps).
- Aiming both routed rounds' hold at 17 ps put hold buffers on the ingress paths in the first
  round and lost 1.6 ps of the partition's setup against release 1.2 (3.1 ps against the row
  above). Aiming only the last round, after the move, won the partition's hold back with its
  setup (+59.2 / +17.2 ps). Its block ended with the counter paths (``count_q[15][1]`` into
  ``count_q[15][31]``, 27 stages) at +61.8 ps, where flat timing had read +63.8 ps, and the
  counters' scan hops at +16.7 ps, which the functional-mode repair does not time. The block's
  routed repair aiming setup at 66 ps and the new hold stage under every mode (one endpoint
  under 17 ps) won both back: in the last row every figure is above release 1.2's. The block's
  worst setup paths are now the ingress byte inputs into the partitions (``ig_in7_bytes[4]``
  into ``u_port7``, +62.7 ps); flat timing's are the counters' paths (+66.1 ps).
- The drop: the clock spots are gone (``clkbuf_leaf_5_clk`` reads 1.46 mV and
  ``clkbuf_4_4__f_clk`` 1.85 mV on VDD). Both rails' worst are now at the port buffers under
  the data edge, (57.3 to 58.1, 117.7 to 118.0) um, midway between the strap pairs at 55.19 and
  60.59 um: VDD 2.58 mV, VSS 2.74 mV, 0.15 mV over release 1.2's VSS there. The last round's
  hold repair acts on the egress data inputs whose clock moved, and its hold buffers and the
  legalization around them changed the port-buffer band; without the hold target (fourth
  row) VSS read 2.69 mV. In the fifth and sixth rows legalization moved
  ``clkbuf_4_3__f_clk`` 1.2 um off its pair, hence the quick analysis's 2.66 mV there.

What stays open at the partition: the data edge's band of port buffers, now the worst of both
rails (49% of the share), was not fixed. The egress pins stand on every second M5 track there,
so no strap pair fits between the regular pairs without moving pins, which chip integration
sees; keeping the routed hold buffers out of the top rows is the other way. Either needs its
own step of the series.
