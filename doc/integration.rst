Integration notes
=================

Lancetfish-RBP is handed to chip integration as a hardened block with its GDS, LEF
abstract, Liberty views for the slow, typical and fast corners, scan-inserted netlists of
both levels, the constraints by mode and the IR report. This page gives what the chip must
provide around it. The signals and registers are given in the Interface specification.

Outline and pins
----------------

The block is a rectangle of 539.136 x 269.568 um with its origin at the southwest corner.
Partitions 0 to 3 sit in the north row and 4 to 7 in the south row, so each port's data
pins lie on the block edge beside its partition.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north
     - data, descriptor and scan pins of ports 0 to 3 (``ig_in0`` to ``ig_in3``,
       ``ig_out0`` to ``ig_out3``, ``eg_in0`` to ``eg_in3``, ``eg_out0`` to ``eg_out3``,
       ``scan_in`` and ``scan_out`` bits 0 to 31)
     - M3 and M5
   * - south
     - the same for ports 4 to 7 (``scan_in`` and ``scan_out`` bits 32 to 63)
     - M3 and M5
   * - west
     - ``clk``, ``rst_n``, the configuration streams, the JTAG pins, ``scan_en``,
       ``test_mode`` and the top's scan pins (bits 64 to 67)
     - M4 and M6
   * - east
     - none
     -

The supply pins are VDD and VSS on M9. The abstract's obstructions cover the block's own
shapes on M1 to M9, grown until they merge, so chip routing must not cross the block.

Port budgets
------------

Each port's budget is the delay outside the block, counted from the clock edge as it
reaches the block's registers (the mean arrival, one insertion delay after the edge at
``clk``). An input must arrive at the block's pin no later than its budget after that
edge, and an output must be taken with its budget left before the next one. The minimum
delay is 0 at every port. The block's constraints assume a BUFx2 driving each input and
4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (ps)
   * - ``ig_inP_*``
     - 330
   * - ``ig_outP_*``
     - 420
   * - ``eg_inP_*``
     - 420
   * - ``eg_outP_*``
     - 330
   * - ``cfg_in_*``, ``cfg_out_*``
     - 470
   * - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` in ``func`` and ``bist``
     - 470
   * - every data, configuration and scan port in ``shift`` (5 ns period)
     - 2,000
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, against ``jtag_tck``
     - 10,000

``rst_n`` and ``jtag_trst_n`` have no budget (see Clock and reset).

Clock and reset
---------------

``clk`` enters at the block's southwest corner, on the west edge in the south margin, where
the switch's spine delivers it. The block's insertion delay from that pin to its
registers is at most 595 ps at every corner, and its internal skew at most 100 ps, so that
it balances with the traffic manager. Flat timing of the final netlists with their
parasitics gives the following, the same in every mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
   * - SS
     - 461.5
     - 23.7
   * - TT
     - 362.5
     - 20.8
   * - FF
     - 310.3
     - 21.2

``rst_n`` is asynchronous at the pin and is synchronized inside the block. Hold it low for
at least 4 cycles of a running ``clk``, since the block's registers reset synchronously
behind the synchronizer. After it rises, the block clears its SRAMs for 256 cycles and
opens its ingress and configuration ports only then, so the frame buffers and the
configuration agent must wait for ``ready``, as on any stream.

``jtag_trst_n`` resets the TAP directly, without TCK. It must be low at power-up, for at
least 40 ns, so that the TAP and its BIST request start from a known state. TCK runs at
1 MHz to 25 MHz and is asynchronous to ``clk``. It may stop only while MBIST_STATUS does
not read busy, and the core needs no TCK otherwise. The BIST result
crossing relies on the lower bound, since after a core reset the core side waits 4096
cycles (3.85 us) before it answers a waiting request, against the two TCK periods in which
the TAP side can still load the old result. Release ``jtag_trst_n`` with TMS at 1. Its
release is not synchronized to TCK, and with TMS at 1 the TAP stays in Test-Logic-Reset
whichever edge its state bits leave reset on.

At power-up, assert both resets. They may be released in either order. Either may later
be asserted alone, with the effects that the Interface specification gives under Resets.

Neighbors
---------

Every stream frames its beats with ``last``: 0 on a first beat, 1 on a second. After a
reset of either side a sender may find the receiver expecting a first beat while it holds a
second beat, or the reverse. The receivers in this block discard a second beat where they
expect a first, and restart on an unexpected first beat. The frame buffers and the
configuration agent outside the block must follow the same rule for what they receive from
it, and must expect no descriptor or output for a frame whose first beat was accepted
before a core reset.

The frame buffers are sized to the block's latencies: at most 14 cycles from a frame's
first beat to its ingress descriptor, and at most 8 cycles from the first beat into the
egress to its first beat out. Both hold when the second beat follows the first in the next
cycle and the output's ready (``ig_outP_ready`` or ``eg_outP_ready``) stays 1 from the
first beat to the descriptor or first output beat. A pause between the two beats adds to
the latency. The egress window can cover fewer input bytes than it received
(``eg_out_meta`` bits 15 to 8); the frame buffer resumes the frame from that byte.

Configuration
-------------

The configuration agent sends one request of two words at a time and waits for its
response. A write to a way SRAM takes a frame slot at most every 16 cycles, so a full
rewrite of one partition's 512 nickname entries takes at least 8,192 cycles. Each
partition's fabric port number (region 0x9) must be written before multi-destination
traffic starts, since every RPF check compares with it.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. Each partition has eight scan
chains and the top four, on ``scan_in`` and ``scan_out`` bits 8P to 8P+7 for port P and
64 to 67 for the top, with the pins of a partition's chains on its data edge.

To shift, hold ``test_mode`` and ``scan_en`` at 1 with ``rst_n`` high and run ``clk`` at up
to 200 MHz (the ``shift`` mode's constraints). Every clock gate is then open, the SRAMs are
clocked in every cycle and their wrappers return their bypass registers. Capture runs with
``scan_en`` at 0 and ``test_mode`` at 1. The kit's scan flops have only an inverting output,
so some chains invert. Each partition's chains are alike.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - From ``scan_in`` to ``scan_out``
   * - 8P, 8P+2 and 8P+5 (P = 0 to 7)
     - 751
     - inverted
   * - 8P+1, 8P+3, 8P+4, 8P+6 and 8P+7
     - 752
     - straight
   * - 64 and 66
     - 728
     - straight
   * - 65 and 67
     - 729
     - inverted

The lengths come from the floorplan check of the release layouts and ``make
check-scan-final``, which shifts a pattern through all 68 chains of the final netlists. They
count the spare flops, two in each spare group (ECO provision). Each flop inverts, so a chain
of odd length inverts.

Memory BIST is started and read through the TAP. Load MBIST_START (0b1000) and update its
bit at 1, then load MBIST_STATUS (0b1001) and capture until bit 0 (busy) is 0 and bit 1
(result valid) is 1. In the testbench a full run, with the clear after it, held the
ingress closed for 2,832 to 3,032 cycles of ``clk``.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS
     - Meaning
   * - 0x0002
     - the run passed
   * - bits 1 and 2 set, and bit 4+P for each failing partition P
     - the run failed (0x0086: partition 3 alone)
   * - 0x000A
     - the run was aborted by a core reset, and must be started again
   * - bit 0 set
     - a run is under way

While it runs, the ingress and configuration ports are not ready, and after it the SRAMs
are cleared, so the tables must be written again.

Power
-----

The block draws 270.71 mW at 0.7 V at the power virus, at 1.0625 GHz and the typical
corner (each partition 32.39 mW, of which its SRAMs take 13.04 mW). The static drop at 1.25
times that power is 10.48 mV on VDD and 12.47 mV on VSS, inside the block's 21 mV, with the
bumps below as the only sources. The SRAM figures rest on typical-only views and are
estimates. The power and drop come from the sign-off runs of both levels and the IR report
(``rbp_top_ir.rst``).

VDD and VSS enter from bumps on a 50 um lattice for each rail, with the VSS lattice offset
by 25 um in x and y, and the whole pattern centred on the block. You must place the block so that its origin (the southwest corner) lies at the
offset below from the chip's bump grid, or the bumps will miss the block's M9 straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump from the block's origin
     - Pitch
   * - VDD
     - 66 (11 columns, 6 rows)
     - (19.568, 9.784) um
     - 50 um
   * - VSS
     - 50 (10 columns, 5 rows)
     - (44.568, 34.784) um
     - 50 um

Each bump is taken as a 16 um pad on the M9 straps under it. M8 and M9 carry power only,
and the block's signals use M1 to M7.

ECO provision
-------------

Both levels carry spare cells for a fix in metal and vias alone (Design plan, ECO
provision). Each group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an
OR2x2, an AOI21x1, an OAI21x1, an AOI22x1 and an XOR2x1 in LVT, with their inputs on the
group's own TIEHIx1 and TIELOx1 and their outputs open, and two SDFHx1 scan flops on the
``clk`` tree, whose data input is the group's tie-low and whose scan pins are on the chains.
Cells are named ``spare_gNN_CELL_I`` for group NN, and the TAP group's ``spare_tap_CELL_I``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Farthest cell from a group
   * - partition
     - 19 (342 cells)
     - a 6 by 4 lattice over the core, moved off the SRAMs onto the nearest rows
     - 26.62 um, against 30 um
   * - top
     - 12 (216 cells) and the TAP group (22 cells)
     - along the spine at 44.9 um, 4 um below its centre line; the TAP group at the mouth
       of the channel between partitions 0 and 1
     - 37.10 um in the spine, against 50 um

The TAP group's flops (two DFFHQNx1 and two DFFASRHQNx1) have their clock and data tied
low and are not scanned. Its extra INVx1 (``spare_tap_INVx1_2``) and BUFx8
(``spare_tap_BUFx8_0``) are there to clock the TAP's instruction register and the BIST
control's TCK registers from the falling edge, which is the first ECO planned. The BUFx8
drives the 15 clock pins of that ECO at 37.5 ps of slew at the slow corner, by estimate, but
not all 75 TCK registers within the 60 ps clock-slew limit (ECO trial, in Runs).

A metal-only ECO may rewire any spare and any existing cell's pins on the signal layers
(M2 to M6 in a partition, M2 to M7 at the top) and their vias. It keeps every cell, tap and
fill cell with the same master in the same place, and it never touches the supply straps,
M8 or M9. A register whose edge or logic changes keeps its own cell, which is rewired, so
that the constraints that name it stay true. ``flow/scripts/eco_trial.tcl`` is a scripted
round of this kind, and its trial is recorded in Runs, ECO trial.

Hand-off views
--------------

``make views`` collects the hand-off views in ``build/views`` after ``make signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rbp_top.gds``
     - the block's layout, with the partitions' layouts merged
   * - ``rbp_top.lef``
     - the block's abstract, with its data pins on M3 and M5, the west-edge pins on M4 and M6,
       and its supply pins on M9
   * - ``rbp_top_ss.lib``, ``rbp_top_tt.lib``, ``rbp_top_ff.lib``
     - the block's timing views at the slow, typical and fast corners, each written with
       only that corner loaded
   * - ``rbp_top.v``, ``rbp_port.v``
     - the scan-inserted netlists of the top and of the partition
   * - ``rbp_top.spef``, ``rbp_port.spef``
     - the extracted parasitics of both levels
   * - ``rbp_top_func.sdc``, ``rbp_top_shift.sdc``, ``rbp_top_bist.sdc``
     - the block's constraints for each mode, with the port delays and exceptions as
       numbers, read on their own
   * - ``rbp_port.gds``, ``rbp_port.lef``, ``rbp_port_*.lib``
     - the partition's own views, from which the block was built
   * - ``rbp_top_bumps.csv``
     - the bump map, each rail's bump centres in um from the block's southwest corner
   * - ``rbp_top_ir.rst``
     - the IR report at the power virus, with each level's drop and power
   * - ``rbp_port_drop_VDD.png``, ``rbp_port_drop_VSS.png``, ``rbp_top_drop_VDD.png``,
       ``rbp_top_drop_VSS.png``
     - each level's drop map at the virus, from its sign-off run
   * - ``rbp_top_virus.saif``, ``rbp_top_virus.txt``
     - the activity of the power virus: SAIF of the block in the testbench over the
       workload test's window, and the window with the two simulator commands that write it
   * - ``rbp_top_virus_netlist.saif``, ``rbp_top_virus_netlist.txt``
     - the same activity from the final netlists of both levels, and its window with the
       commands that write it

The Liberty views' setup and hold arcs already hold the 5% derates of the block's
constraints, but their clock-to-output arcs are nominal. Derate the views' delay arcs in
the chip's timing session as the block's constraints do, and leave their check arcs as
they are. Derated so, the views agree with flat timing of the final netlists within 2.33 ps
at every corner (``make view-model-check``).

The RTL activity file names the block's ports, registers and RTL nets. A power tool that
reads it onto the final netlists finds the ports and registers but not most of the
combinational nets, which then take its default activity. For power on the netlists, use
``rbp_top_virus_netlist.saif`` instead. It comes from the same testbench, test and window,
run on the final netlists with the SRAM models and the kit's cell models at zero delay, and
it names every net of both netlists and every pin of their cells, each partition under its
own instance (``u_port0`` to ``u_port7``). ``make views`` requires the netlist run to pass
the test with the RTL run's window, and the file to name at least 99% of the nets and of the
cell pins of every instance. Entries 1 to 3 of each partition's descriptor queue, which the
workload never reaches because its outputs are always ready, and the TAP's shift registers,
which it never loads, stay unknown for the whole window, with the logic that they drive
(1,083 nets in each partition and 151 at the top in release 1.4). The power figures above
come from sign-off's own run of the same test and window, not from either file.

The file escapes the dots and dollar signs in instance names. The SAIF reader of OpenSTA
3.1.0 looks an instance up with its escapes, so it misses the flops and SRAMs whose names
hold these characters, and on release 1.3's netlists it annotated 989,479 of the block's
1,253,345 pins. For that reader, remove every escape but those of the brackets first, and
every pin is annotated:

.. code-block:: sh

   sed -e 's/\\\([^][]\)/\1/g' rbp_top_virus_netlist.saif > rbp_top_virus_sta.saif

Then read it with ``read_saif -scope rbp_top_tb/dut`` after linking ``rbp_top`` from both
netlists.

A timing session that reads the constraints reports one unconstrained endpoint in every
mode, the first stage of the reset synchronizer (``u_rst_sync.stage1_q``), whose path from
``rst_n`` is bounded by ``set_max_delay`` alone, since the pin is asynchronous.

Note that the timing views leave out paths inside the partitions. Chip timing that needs
them reads the netlists and parasitics of both levels.

Known weaknesses
----------------

* The TAP group's BUFx8 can clock the 15 TCK registers of the planned falling-edge ECO, but
  no single buffer drives all 75 TCK registers within the 60 ps clock-slew limit. A change
  that moves every TCK register must drive the root of the TCK tree instead.
* The TAP updates its instruction and data registers on the rising edge of TCK that leaves
  Update-IR or Update-DR, half a period later than IEEE 1149.1 gives. Chip-level test
  sequences that depend on the exact update edge must allow for it.
* The block has no boundary-scan register, so EXTEST and SAMPLE select BYPASS. Board tests
  of the block's pins must go through the chip's own boundary scan.
* A neighbor that never sends the second beat of a started frame delays a BIST run until it
  does.
* The netlist activity comes from a simulation without delays, so it holds no glitches, and
  a power tool that reads it reports no glitch power.
* The SRAM figures (power, timing and drop) rest on typical-only views and are estimates.
  DRC ran on the windows that sign-off draws, and LVS traces metal and vias to the cells'
  pins, since the kit has no LVS deck.
