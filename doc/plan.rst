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

In ``func``, ``test_mode``, ``scan_en`` and the BIST select are held at 0. In ``shift``,
``test_mode`` and ``scan_en`` are 1. In ``bist``, the BIST select is 1 and the other two
are 0. The BIST select is the core-side run register of the BIST control, which the TAP
starts through a synchronizer.

Setup is checked with 28 ps of uncertainty and hold with 8 ps, with 5% derates on cells
and nets and 10% on the SRAMs, whose Liberty views are typical only.

Throughput and latency
----------------------

A frame crosses each direction as two 64-byte beats, so one frame every two cycles gives
1.0625 GHz / 2 = 531.25 Mpps. A minimum TRILL frame at 400 Gb/s arrives at 463 Mpps, so
1 - 463 / 531.25 = 12.8% of the frame slots are spare. Configuration access to the way
SRAMs is limited to one slot for each 16 cycles (one frame slot in eight, 12.5%), which
fits inside that spare capacity.

The ingress gives its descriptor 8 cycles after a frame's first beat, against the limit
of 14, and the egress gives its first beat out 4 cycles after the first beat in, against
the limit of 8. The neighbors' frame buffers are sized to the limits, so the spare cycles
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

A partition's core is its macro area plus its placed standard-cell area divided by 0.54.
The eight macros cover 7 x 16.72 x 42 + 16.72 x 84 = 6,320 um2, and the standard cells about
3,600 um2 after synthesis. Utilization is counted as the standard-cell area (taps, scan
flops and clock gates included, fill excluded) over the core less the macros, on the
globally placed partition before the clock tree and timing repair. Sign-off's own figure
counts the macros too, and the floorplan check reports both.

Inside a partition (in R0) the data edge is north and the spine edge south. The SRAMs stand
in two-high columns along the spine edge, from west to east: the pruning banks 2 and 3,
the VLAN map (84 um, both rows), the RPF table with way 0 above it, way 1 above an open
pocket, and the pruning banks 0 and 1. Columns face their pin channels, and the two way
SRAMs face each other across the compare logic. Each channel is sized from the cells of
its wrappers, five hold buffers for each SRAM input and the tracks that the SRAM pins
need. A full-width band between the SRAMs and the data edge holds the edge registers of
both directions and the egress shifter. Ingress pins take the west part of the data edge
and egress pins the east part, with the egress input and output words interleaved in word
order, so that each shifter lane sits between its input and output pins. The spine-edge
pins lie beside the node and BIST engine, with ``clk`` in their middle.

The core stops two rows short of the data edge, because the 0.4 um pins there leave the
grid no room for vias onto those rows' rails. While it is routed, the partition keeps its
own M6 wires 1.0 um off the data edge and 0.4 um off the spine edge, since the top's
router reaches the M5 pins by vias from M6.

The block is a 2:1 rectangle. Its width is four partitions, three vertical channels of
9.94 um and two side margins, and its height is two partitions, a spine of about 20 um and
margins of 6 um at the north and south. The partition outline is chosen so that this gives
2:1 with the spine near 20 um, and so that each rail's bump lattice fits the final outline
(see `Power`_). The outline of the first placed layout is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - partition
     - 127.008 x 123.660 um
   * - block
     - 558.144 x 279.072 um
   * - vertical channels
     - 9.94 um
   * - spine
     - 19.75 um
   * - margins
     - 6 um north and south, 9.94 um east and west

Every block data pin lies directly over the partition pin that it feeds and is buffered in
the margin beside it, so no data wire runs along the block. The block's core stops two rows short of its
north and south edges, where the data pins leave the grid no room for vias onto the rails. Configuration and JTAG pins are
on the west edge, and the clock pin is on the west edge in the south margin, at the
southwest corner.

Clocking
--------

The ``clk`` pin is at the southwest corner. A trunk runs from the pin to the centre of the
spine and branches as an H-tree to one tap for each column. Each tap drives the clock pins
of the upper and lower partitions, which face each other across the spine at the column's
centre. The top's own registers sit near the taps and are given the latency that the
partitions' trees add, so that they are balanced with the partitions' registers. The
root's buffers are spread along the trunk so that they do not form an IR hot spot.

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
registers. ``jtag_tck`` has a small tree of its own at the top.

Power
-----

Each partition has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um,
with extra M5 straps over the two way SRAMs, which are read every cycle in the power virus,
and its supply pins on M6. The M5 pitch keeps every rail within about 2.7 um of a via
where rows end at an SRAM column. The
top adds M7 straps over the whole block, joined to the partitions' M6 pins, and M8 and M9
straps that carry power only, 2.0 um wide every 12.5 um, since M9 has 0.4 ohm a square.
At the top, the via stacks from the rails up to M7 and the joints of M7 to the partitions'
M6 pins place their cuts at a pitch of 0.078 um, which keeps V6 cuts 46 nm apart against
the 45 nm that the rule deck asks; the arrays between M8 and M9 use 0.114 um.

The static drop limit is 3% of 0.7 V, 21 mV, at 1.25 times the virus power. Drop scales
with current, so this is 2.4% (16.8 mV) at the virus power as simulated. It is shared as
0.8% (5.6 mV) inside a partition and 1.6% (11.2 mV) at the top, since the drops of the two
levels add.

Each rail's bumps lie on a 50 um square lattice, and the VSS lattice is offset from the
VDD lattice by half a pitch in x and y. No current crosses the block's edge, so the
lattices are placed on the final outline with each rail's outermost bumps within 30 um of
every edge. On the outline above this gives 72 VDD and 66 VSS bumps, which the top's
power grid stage writes as the bump map. For the IR analysis each bump is taken as a 16 um
pad that feeds its rail's M9 strap beneath it at four points, and ``make bump-sources``
writes these points into the top's sign-off configuration. ``make ir-report`` then reads
both levels' sign-off runs and holds each rail's drop to its level's share and the sum of
the levels, scaled by 1.25, to 21 mV.

SRAM power is counted at 3.0 mW for each 256x64 and 5.0 mW for each 256x128 read every
cycle, scaled by the enable rate. The SRAM Liberty charges about 2.86 mW for every cycle in
which the macro's clock runs, so the wrapper's clock gate makes that part follow the enable
rate, and sign-off adds only the remainder for each macro type.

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
