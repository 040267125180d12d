Lancetfish-RBP design plan
==========================

Lancetfish-RBP is the TRILL ingress and egress header processor for one eight-port
slice of a 64-port fabric switch. It is built in ASAP7 and runs at 1.0625 GHz (941 ps)
at the SS corner, 0.63 V and 100 C. The block holds eight identical partitions, one for
each 400GbE fabric port, around a top that owns configuration, drop counters, test
access and the clock trunk. Each partition processes ingress and egress headers and
sustains one frame every two cycles in each direction. The ports, formats and register
behaviour are given in the Interface specification; this page gives the structure, the
sizes and the budgets, and how each number was derived.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Content
   * - block
     - ``rbp_top``
     - 1
     - configuration decoder, table bus, 56 drop counters, TAP, BIST control, reset
       synchronizer, clock trunk, port buffers
   * - partition
     - ``rbp_port``
     - 8 (``u_port0`` to ``u_port7``)
     - ingress pipeline, egress pipeline, eight SRAMs, table bus node, memory BIST engine

The partition is hardened once and placed eight times. Ports 0 to 3 form the upper row
from west to east in orientation R0, and ports 4 to 7 form the lower row in orientation
MX, so every partition keeps its data edge on the block's outer side.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 941 ps (5 ns in ``shift``)
     - ``func``, ``shift``, ``bist``
   * - ``jtag_tck``
     - ``jtag_tck``
     - 40 ns, asynchronous to ``clk``
     - every mode, top only

In ``func`` and ``bist``, ``test_mode`` and ``scan_en`` are held at 0, and in ``shift``
both are 1. The BIST control's run register, which the TAP starts through a synchronizer,
and the BIST engine's ownership and select registers in each partition change at the core
clock when a run or a clear starts or ends, so they are not held, and ``func`` and
``bist`` time the same paths at 941 ps.

Setup is checked with 28 ps of uncertainty and hold with 8 ps, with 5% derates on cells
and nets and 10% on the SRAMs, whose Liberty views are typical only.

Throughput and latency
----------------------

A frame crosses each direction as two 64-byte beats, so one frame every two cycles gives
1.0625 GHz / 2 = 531.25 Mpps. A minimum TRILL frame at 400 Gb/s arrives at 463 Mpps, so
1 - 463 / 531.25 = 12.8% of the frame slots are spare. Configuration access to the way
SRAMs is limited to one slot for each 16 cycles (one frame slot in eight, 12.5%), which
fits inside that spare capacity.

With the second beat in the cycle after the first and the output ready, the ingress gives
its descriptor 8 cycles after a frame's first beat, against the limit of 14, and the
egress gives its first beat out 4 cycles after the first beat in, against the limit of 8. The neighbors' frame buffers are sized to the limits, so the spare cycles
are kept for register slices that placement may need beside the SRAMs. Every SRAM address
is registered in the cycle before its read, so each lookup takes two cycles from the
address's computation to the data.

.. list-table:: Ingress pipeline (edge 0 is the transfer of the first beat)
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - header bytes 12 to 23 and the inner VLAN slots of the first beat registered, with
       bytes outside the frame zeroed
   * - 1
     - version, hop count, option length and header length checked; the second beat's
       VLAN slots and both ways' egress nickname addresses registered
   * - 2
     - inner VLAN selected from both beats; ingress nickname and VLAN map addresses
       registered
   * - 3
     - egress nickname entry read from both ways, tag compare and way select in the read
       cycle
   * - 4
     - ingress nickname compared; VLAN map word gives the group; RPF and pruning
       addresses registered
   * - 5, 6
     - RPF word and pruning mask read; RPF entry compared with the fabric port number
   * - 7
     - drop reason chosen, descriptor written to the queue, drop event registered
   * - 8
     - descriptor on ``ig_out_desc``

.. list-table:: Egress pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - first beat and its request registered
   * - 1
     - second beat registered with the parse results, the adjacency entry and the shift
       amount in 4-byte words
   * - 2, 3
     - new outer header overlaid or encapsulation removed, first output beat through the
       two-stage shifter (steps of four words, then of one word)
   * - 4
     - first beat out, the second one cycle later

The ingress never stalls, because an SRAM's output is valid for one cycle only. Every
SRAM read is captured in a register in the cycle after it, and the descriptor queue holds
every frame in flight. The egress holds no SRAM and stalls on ``eg_out_ready``.

Memories
--------

Every SRAM is a single-port fakeram macro behind a wrapper that holds the BIST
multiplexer, the test bypass register and a clock gate enabled by the chip enable.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Reads in the power virus
   * - ``u_way0``, ``u_way1``
     - fakeram_256x64
     - nickname table, two ways of 256 entries
     - every cycle
   * - ``u_rpf``
     - fakeram_256x64
     - 2,048 RPF entries of 8 bits
     - every other cycle
   * - ``u_vmap``
     - fakeram_256x128
     - 4,096 VLAN-to-group entries of 8 bits
     - every other cycle
   * - ``u_prune0`` to ``u_prune3``
     - fakeram_256x64
     - pruning masks, one bank for each tree
     - a quarter of every other cycle each

The kit's simulation model of these macros ORs each write into the old word, so the
project's own models (``rtl/models``) write plainly, and every simulation and sign-off
uses them. Every figure that rests on the macros' typical-only Liberty views is an
estimate.

After every core reset, and after every BIST run, each partition writes 0 to every word
of its SRAMs (256 cycles) before it opens its ingress and configuration ports. Every
table is therefore valid from reset whatever the SRAMs held before.

Test
----

Every ``clk`` register is a scan flop with a synchronous reset, because the kit's scan
flops have no asynchronous reset. Each partition has eight scan chains and the top four,
stitched by location after a first placement and equal in length within one flop. Clock
gates take ``scan_en`` as their test enable. With ``test_mode`` at 1 the SRAM wrappers
return their bypass registers, so scan controls and observes the tag compare, way select
and the logic after every SRAM. The TAP's TCK-domain registers are not scanned, since
they are the test controller. Memory BIST runs March C- on all 64 SRAMs in parallel at
core speed, started and read through the TAP.

Size
----

The first synthesis of the full RTL gave 25,338 cells for the partition at the planned
option limit of 40 bytes. The limit was then tried at every accepted value (Runs, option
limit). It moves the partition by 0.6% in area and its cell count by less than the scatter
between syntheses, because the ingress keeps only the header bytes it needs and the egress
shifter grows by one multiplexer input for each 16 bytes of options. ``MAX_OPTION_BYTES`` is
set to 56, the largest value, which accepts the most options and gives 25,570 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned now
   * - partition
     - 26,000
     - 25,600
   * - top
     - 14,000
     - 13,200
   * - block
     - 222,000
     - 218,000

The counts are before scan, port buffers and the clock tree, and the egress is more than
half of each partition, mostly its 512-bit beat, shifter and output registers.

Floorplan
---------

A partition's outline is derived from its placed standard-cell area at 54% utilization,
and it is not grown for the bumps or for anything else. Utilization is counted as the
standard-cell area (taps, scan flops and clock gates included, fill excluded) over the
core less the macros, on the globally placed partition before the clock tree and timing
repair. Sign-off's own figure counts the macros too. ``make check-floorplan`` reports both
and holds the placed partition to 54% within one point, so it fails below 53% and above
55%.

The placed area is the synthesis area after the scan swap, with one BUFx2 for each signal
port (every port but ``clk``) and an allowance of 3.3% for the taps and for the buffers
that placement's repair adds, as the first full pass placed them.

.. list-table:: Partition core
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis and the scan swap
     - 4,103.5
   * - placed standard cells, with the port buffers and the allowance
     - about 4,381
   * - eight macros (7 x 16.72 x 42 + 16.72 x 84)
     - 6,320.2
   * - core at 54% (6,320.2 + 4,381 / 0.54)
     - 14,434

The core stops two rows (0.54 um) short of the data edge, because the 0.4 um pins there
leave the grid no room for vias onto those rows' rails. While it is routed, the partition
keeps its own M6 wires 1.0 um off the data edge and 0.4 um off the spine edge, since the
top's router reaches the M5 pins by vias from M6.

The block is a 2:1 rectangle. Its width is four partitions, three vertical channels of
9.936 um and two side margins of about 10 um, and its height is two partitions, a spine of
about 20 um and margins of 6 um at the north and south. The 2:1 rule therefore makes a
partition 3.55 um wider than it is high. Solving for the core above, with the two rows left
out, and snapping to the 0.432 x 0.54 um grid gives the following outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - partition
     - 122.256 x 118.800 um (14,524 um2, goal at most 14,550 um2)
   * - partition core
     - 122.256 x 118.260 um (14,458 um2)
   * - block
     - 539.136 x 269.568 um (145,334 um2, goal at most 146,000 um2)
   * - vertical channels
     - 9.936 um
   * - spine
     - 19.97 um
   * - margins
     - 6 um north and south, 9.936 um west and 10.368 um east

On this outline the partition places 4,390 um2 of standard cells, which is 53.9% of the
core outside the macros and 74.1% with the macros counted (releases 1.1 and 1.2; release 1.0 placed
4,373 um2, 53.7% and 74.0%). Both die
areas are goals in the levels' limits.

Inside a partition (in R0) the data edge is north and the spine edge south. The SRAMs stand
in two-high columns along the spine edge. From west to east, the pruning banks 2 and 3 face
east and the pruning banks 0 and 1 face west across the same channel, so that the
pruning-mask logic reads all four banks from one channel. The RPF table, with way 0 above
it, faces east, and way 1, above the pocket of the table bus node and BIST engine, faces
west across the compare channel, so the two way SRAMs face each other across the compare
logic. The VLAN map (84 um, both rows) faces east into a channel at the east edge. Release
1.0 had the VLAN map in the second column and the pruning banks 0 and 1 at the east edge;
the pruning-mask nets then crossed the RPF column beside the spine edge and overflowed the
global route there (Global-route overflow before release 1.0, in Runs).

A pin channel is sized for 0.9 vertical nets for each SRAM pin on 75% of its M3 and M5
tracks, with a floor of 4 um, and the width left over is shared among the pin channels.
Where the first full pass's routed channels were narrowest they carried 0.8 to 0.9
vertical nets for each pin on 58 to 62% of their tracks. The five columns take 83.6 um of
the width.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - pruning banks 2 and 3 to banks 0 and 1
     - 15.12
   * - way compare
     - 11.232
   * - east edge
     - 7.776
   * - each gap between columns that stand back to back
     - 2.16

A full-width band between the SRAMs and the data edge holds the edge registers of both
directions and the egress shifter. It runs from the top of the SRAMs at 85.5 um to the
core's top at 118.26 um, about 32.8 um. Ingress pins take the west part of the data edge
and egress pins the east part, with the egress input and output words interleaved in word
order, so that each shifter lane sits between its input and output pins. The spine-edge
pins lie beside the node and BIST engine, with ``clk`` in their middle.

Every block data pin lies directly over the partition pin that it feeds and is buffered in
the margin beside it, so no data wire runs along the block. The block's core stops two rows
short of its north and south edges, where the data pins leave the grid no room for vias
onto the rails. Configuration and JTAG pins are on the west edge, and the clock pin is on
the west edge in the south margin, at the southwest corner.

Clocking
--------

The ``clk`` pin is at the southwest corner. A trunk runs from the pin to the centre of the
spine and branches as an H-tree to one tap for each column. Each tap drives the clock pins
of the upper and lower partitions, which face each other across the spine at the column's
centre. The top's own registers sit near the taps and are given the latency that the
partitions' trees add, so that they are balanced with the partitions' registers: each
column's registers hang behind a chain of delay buffers, whose length and last buffer's size
are set after the tree below it is built, so that their mean arrival stands 10 ps after the
partitions' mean register arrival (the partition's views give that mean). The root's buffers
are spread along the trunk so that they do not form an IR hot spot.

.. list-table::
   :header-rows: 1

   * - Budget
     - Pin to partition pin
     - Inside a partition
     - Between levels
     - Total
     - Limit
   * - insertion delay
     - 330 ps
     - 220 ps
     - 
     - 550 ps
     - 595 ps
   * - skew
     - 15 ps between partition pins
     - 40 ps
     - 30 ps, top registers against the partitions' mean
     - 85 ps
     - 100 ps

The SRAM clocks pass through the wrappers' clock gates and are balanced with the
registers. After the routed repair each SRAM's clock gate is an ICGx2 and the buffer behind
it takes the fastest threshold, so that the SRAMs, the partition's latest sinks, come no later
than its latest registers. ``jtag_tck`` has a small tree of its own at the top.

Power
-----

Both levels have M1 and M2 rails. Each partition adds M5 and M6 straps, with its supply pins
on M6, and the top adds M7 straps over the whole block, joined to the partitions' M6 pins,
and M8 and M9 straps that carry power only.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - partition
     - M5
     - 0.12 um every 5.4 um, and every 1.35 um over the two way SRAMs
   * - partition
     - M6
     - 0.16 um every 5.4 um from 2.913 um, and one more halfway between over the two way SRAMs
   * - top
     - M7
     - 0.544 um every 10.8 um
   * - top
     - M8, M9
     - 2.0 um every 8 um, and a 1.0 um VSS strap beside each pair in the edge bands

The way SRAMs get the extra straps because the power virus reads them every cycle. M9 has
0.4 ohm a square, and 2.0 um is the widest strap that the grid builder takes, so the M8
and M9 conductance is raised by the pitch. At 8 um instead of the first pass's 12.5 um it
is about 1.56 times as high. At the top, the via stacks from the rails up to M7 and the
joints of M7 to the partitions' M6 pins place their cuts at a pitch of 0.078 um, which keeps
V6 cuts 46 nm apart against the 45 nm that the rule deck asks. The arrays between M8 and M9
use 0.114 um.

The static drop limit is 3% of 0.7 V, 21 mV, at 1.25 times the virus power. Drop scales
with current, so this is 2.4% (16.8 mV) at the virus power as simulated. It is shared as
0.8% (5.6 mV) inside a partition and 1.6% (11.2 mV) at the top, since the drops of the two
levels add.

Each rail's bumps lie on a 50 um square lattice, and the VSS lattice is offset from the VDD
lattice by 25 um in x and y. Rows of bumps therefore alternate between the rails every
25 um, and within a row one rail's bumps are 50 um apart. The combined pattern is centred
on the block outline, with no bump centre within 8 um of an edge, so the outline never
changes for the bumps. On the block it has 21 columns and 11 rows at 25 um. Positions are
given from the block's origin at its southwest corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump (um)
     - From the west and east edges (um)
     - From the south and north edges (um)
   * - VDD
     - 11 x 6 = 66
     - (19.568, 9.784)
     - 19.568
     - 9.784
   * - VSS
     - 10 x 5 = 50
     - (44.568, 34.784)
     - 44.568
     - 34.784

VSS is therefore the inset rail. In the bands between each edge and the outermost VSS
bumps, a 1.0 um VSS strap runs beside each M8 and M9 strap pair, which gives five M9 straps
in the west band, six in the east, and four M8 straps in each of the south and north bands.
The top's power grid stage writes the bump map (``build/rbp_top/bumps.csv``, with the net
and the x and y position in um of each bump), which chip integration needs to place the
block on the chip's bump grid.

For the IR analysis each bump is taken as a 16 um pad that feeds each of its rail's M9
straps under it at four points, and ``make bump-sources`` writes these points (600 for
VDD and 440 for VSS) into the top's sign-off configuration. ``make ir-report`` then reads
both levels' sign-off runs and holds each rail's drop to its level's share and the sum of
the levels, scaled by 1.25, to 21 mV.

The regular strap pitch is chosen for the average current. The first pass's 2.7 um M5
pitch took M5 tracks across the whole partition, so M5 is back at the M6 pitch, and a hot
spot is cleared where the drop map shows it, each change followed by a timing run. Two
local changes were made (Runs, partition IR drop):

* A row that ends at the keep-out of an SRAM column, with no regular pair over the rows
  within 1 um, gets a pair of M5 straps just inside its end, at least 0.3 um from a regular
  pair, since the grid builder drops a strap that stands nearer (it dropped the VDD strap of
  the pair beside way 1 at 0.128 um, which made a 4.4 mV hot spot there in the first layout
  of revision 1.1). The grid stage stops if a pair has lost a strap. In the revision 1.1
  arrangement there are seven such pairs, at x = 18.838, 29.396, 69.598, 75.988, 95.060,
  97.462 and 116.362 um.
* The M6 straps start 2.913 um above the spine edge, so that the last pair stands 1.5 um
  below the top row, where the port buffers under the data edge draw the most current.
* In the first round of the partition's repair on the routed design, each clock buffer of
  the largest size (BUFx12f, 17 to 26 uW each at the virus, 36 of them) moves under the
  nearest M5 strap pair that runs over the whole cell and stays fixed there, so that its
  current reaches the grid without running along the rails. Moving it there after routing
  changes only the nets that it touches; the last round of that repair aims hold at 17 ps,
  the block's repair on the routed design aims setup at 66 ps, and a last stage repairs the
  routed block's hold to 17 ps under every mode's constraints, which together won back what
  the move cost (revision 1.3).

.. list-table:: Partition drop at the power virus
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst node
   * - regular straps alone
     - 3.82
     - 4.07
     - input and output port buffers in the top rows, near x = 58 um
   * - with the row-end straps
     - 3.65
     - 3.77
     - the same port buffers
   * - and the M6 straps moved
     - 2.26
     - 2.25
     - clock buffers of the partition's tree
   * - final layout, whole sign-off
     - 2.43
     - 2.15
     - clock buffers of the partition's tree
   * - revision 1.1 (pruning SRAMs side by side, row-end pairs kept whole), release 1.1
       sign-off
     - 2.40
     - 2.52
     - port buffers under the data edge, near x = 58 um
   * - revision 1.2 (repair targets raised to win back the fixes' losses), release 1.2
       sign-off
     - 2.94
     - 2.59
     - VDD at a clock leaf buffer (BUFx12f) and a repair buffer (BUFx12f) on one rail
       between regular straps, at (111.1, 88.8) um; VSS at the port buffers under the data
       edge, near x = 58 um
   * - revision 1.3 (the largest clock buffers under the strap pairs after routing),
       release 1.3 sign-off
     - 2.58
     - 2.74
     - port buffers under the data edge, near x = 58 um, on both rails
   * - revision 1.4 (spare groups), release 1.4 sign-off
     - 2.43
     - 2.53
     - port buffers under the data edge, near x = 58 um, on both rails

With the regular straps alone, a second hot spot read 3.6 mV on VDD and 3.8 mV on VSS at a
clock buffer on the row end beside way 1, at (75.0, 81.8) um, and 1.6 and 0.5 mV with the
row-end straps.

SRAM power is counted at 3.0 mW for each 256x64 and 5.0 mW for each 256x128 read every
cycle, scaled by the enable rate. The SRAM Liberty charges about 2.86 mW for every cycle in
which the macro's clock runs, so the wrapper's clock gate makes that part follow the enable
rate, and sign-off adds only the remainder for each macro type.

ECO provision
-------------

From release 1.4 both levels carry groups of spare cells, so that a fix of the size of a
control bug can be made in metal and vias alone. A likely fix at either level is a few
registers and gates: a missed enable term, a flag held one cycle longer, or a counter that
must stop. Each group holds what one such fix takes, in small LVT cells.

.. list-table:: Spare group
   :header-rows: 1

   * - Cells
     - For
   * - two INVx1, two BUFx2
     - polarity, fanout and a delay on a short path
   * - two NAND2x1, two NOR2x1, an AND2x2 and an OR2x2
     - enable and qualifier terms
   * - an AOI21x1, an OAI21x1 and an AOI22x1
     - a gated term or a two-input select
   * - an XOR2x1
     - a compare or a toggle
   * - two SDFHx1, on the ``clk`` tree and the scan chains
     - a new register, which stays scanned and on a balanced leaf
   * - a TIEHIx1 and a TIELOx1 of the group's own
     - hold every gate input (the tie-high those of NAND2, AND2 and OAI21, the tie-low the
       rest and the flops' data), and a constant for the fix

A group covers 2.13 um2, on about six rows 1.7 um wide in a partition and on three rows at
the top. Its gates, buffers and ties are placed legally by the flow after global placement,
fixed (FIRM) and kept from repair (dont_touch), with their outputs open. Its flops take ``scan_en`` as their enable, are placed beside them before the
chains are stitched, and join the chains by location. The flops get no dont_touch, since the
tree builder and the repair of the ``clk`` and ``scan_en`` nets stop at a dont_touch flop.
Repair swaps their threshold and size like any other register's, so each repair stage gives
them back their own cell. A register that an ECO changes keeps its own cell, which is
rewired rather than replaced by a spare, so that the constraints and checks that name it
stay true.

In a partition, a lattice of 6 by 4 points at 20.4 um by 29.6 um covers the core. A point
on an SRAM moves to the nearest rows that take a group, and a point that lands within
12 um of another is dropped, which leaves 19 groups (342 cells, about 1% of the
partition's cells). The flow holds every point of the rows within 30 um (Manhattan
distance) of a group's centre, and the farthest lies 27.9 um away. Groups keep 6 um off
the data edge, where repair adds the hold buffers of the data inputs, and 2 um off the
spine edge. Most groups stand in the SRAMs' pin channels, where the rows are 7 to 11 um
wide, so a group's rows are 1.7 um wide. At 3.3 um the global route left one to three gcell
edges over capacity, at the foot of the channel between the way SRAMs and beside the
256x128's corner at the spine edge, which holds the partition's tightest routing in every
layout.

At the top, 12 groups stand at 44.9 um pitch along the spine, 4 um below its centre line,
so that the trunk, tap and chain buffers on that line keep their places, and off the M7
straps. Every point of the spine's rows lies within 50 um of a group, the farthest 36.7 um
away. Cells outside the spine (the channels between partitions and the north and south
bands) are not covered, since they hold port and repair buffers only.

The top also has a TAP group beside the TAP, the BIST control and the configuration
decoder, at the mouth of the channel between partitions 0 and 1. It holds the same gates
and ties, two DFFHQNx1 and two DFFASRHQNx1 in RVT (the cells that the TAP's registers map
to), with their clock and data tied low and their set and reset held inactive, and an
extra INVx1 and a BUFx8. All of its cells are fixed and dont_touch, and none is scanned.
The first ECO planned for it moves the TAP's instruction register (``ir_q``, 4 registers)
and the TCK side of the BIST control (``request_q``, ``result_valid_q``,
``result_aborted_q`` and ``result_fail_q``, 11 registers) to the falling edge of TCK. Each
of these 15 registers is a DFFASRHQNx1, since it has the TAP reset, and the kit has no
falling-edge flop with a reset. So the ECO moves their clock pins from the TCK tree to the
group's BUFx8, which the extra inverter drives from TCK, and changes no cell. The BUFx8
drives those 15 clock pins (6.5 fF, with about 6 fF of wire) at under 40 ps of slew at the
slow corner. No single buffer drives all 75 TCK clock pins of the TAP and the BIST control
within sign-off's 60 ps clock-slew limit, since the wire across them alone takes the slew to
about 135 ps even behind a BUFx24. A change that moves every TCK register would drive the
root of the TCK tree from the inverter instead.

Spares are standard cells, so the floorplan check counts them in the utilization: it reads
the globally placed partition with its spares, before repair. With them the partition
stands at 54.0%, within one point of 54%. The outline, pins and bump map of release 1.3 are
kept. The chains stay eight in a partition (751 and 752 flops) and four at the top (728
and 729 flops).

A metal-only ECO keeps every cell, tap and fill cell of its base with the same master in
the same place, changes only the signal layers (M2 to M6 in a partition, M2 to M7 at the
top) and their vias, and never touches the supply straps, M8 or M9.

Port budgets
------------

The block's budgets are the specification's. The partition's are derived from them, from
what the top adds between its pins and the partition's, and from the clock plan, which
allows 30 ps between the mean arrival at the top's registers and at a partition's. The
partition must therefore assume that its own reference lies up to 30 ps from the block's,
on whichever side hurts.

The top's delays below were timed at the SS corner in LVT with the 5% derate, with wire
loads of 0.17 fF/um.

Data ports
~~~~~~~~~~

A data port is buffered in the margin beside the block pin, which lies directly over the
partition pin, so the top adds one port buffer (a BUFx4 driving about 10 um of wire and the
partition pin, 35 ps). For a setup budget ``B`` of the block, the partition gets
``B + 35 + 30 = B + 65`` ps, for inputs and outputs alike.

For hold, the block's minimum delay is 0. The port buffer adds at least 10 ps at the fast
corner, and the clock offset takes away 30 ps, so the partition's minimum delay is -20 ps
on every port.

Spine ports
~~~~~~~~~~~

The table bus, the drop events and the BIST handshake start or end at registers in the
top, so their budgets follow from the top's path and not from a block budget.

* A table bus slice register drives a partition pin up to 60 um away through one repeater:
  clock to output 54 ps, an inverter 8 ps and a BUFx4 on 11.5 fF 43 ps, or 110 ps with the
  derate. With the 30 ps offset this is 140 ps. The budget of 200 ps leaves room for the
  gate that masks the request valid with the reset, and for the response merge ahead of
  the slice register on the way back. The drop events reach the counters' event
  registers in the same way.
* The BIST run register fans out to all eight partitions, up to about 400 um away. Clock to
  output and three repeaters (BUFx6f, 47 ps on each 150 um stage) give 205 ps with the
  derate and 235 ps with the offset, so the budget is 300 ps. The done and fail bits return
  over the same distance.
* The partition's reset comes from the top's reset synchronizer, whose net also reaches
  every register of the top. The partition registers it once at the pin, so it gets 500 ps,
  which leaves 413 ps for the pin, an inverter and that register.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Block budget (ps)
     - Partition budget (ps)
   * - ``ig_in_*``
     - 330
     - 395
   * - ``ig_out_*``
     - 420
     - 485
   * - ``eg_in_*``
     - 420
     - 485
   * - ``eg_out_*``
     - 330
     - 395
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``func`` and ``bist``
     - 470
     - 535
   * - every port in ``shift``
     - 2000
     - 2065
   * - ``tbus_req_*``, ``tbus_rsp_*``, ``drop_evt``
     - (slice registers)
     - 200
   * - ``bist_run``, ``bist_done``, ``bist_fail``
     - (BIST control)
     - 300
   * - ``rst_n``
     - (reset synchronizer)
     - 500

Every port has a minimum delay of -20 ps, a BUFx2 as its driver and a load of 4 fF, as the
block's ports do. The partition's sign-off configuration holds its constraints to these
figures. ``scan_en`` and ``test_mode`` are held by case analysis in ``func`` and ``bist``,
so their budget there binds nothing.

RTL freeze
----------

The RTL is frozen at commit cb13081. Its ``rtl`` folder was taken to GDS at both levels,
through the partition's whole sign-off and the top's, which both ended with SIGNOFF PASS
(the top's after its grid's via stacks were given a cut pitch, a change outside the RTL).
After freeze, an RTL change needs a reason from a report, a review or a failing
test, and it is run again through coverage at both levels, which CI holds at 90% of lines
and branches.
