Release 1.3
===========

Release 1.3 was built from commit 6ecc975 on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-27. Both levels passed their whole sign-off
under the release bars, every project check passed on the same layouts, and ``make views``
built and checked every hand-off view. It differs from release 1.2 in the layout flow only
(the RTL, constraints and testbench are those of release 1.2): in the first round of the
partition's repair on the routed design, each BUFx12f clock buffer moves under the nearest M5
strap pair that runs over the whole cell; the last round of that repair aims hold at 17 ps;
the block's repair on the routed design aims setup at 66 ps; and a new stage repairs the
routed block's hold to 17 ps under every mode's constraints. The move clears the partition's
clock-buffer IR spots, and the targets win back what it cost (Partition IR drop at the power
virus, in Runs, revision 1.3).

Commands and time
-----------------

::

    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
    make views

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis and layout of the partition, its GDS and views
     - about 4 min
     - built; global route 0, 0 and 0 edges over (first route and two repair rounds, no
       route afresh), 0 router violations after the repair stage, 36 clock buffers moved
       under the strap pairs
   * - sign-off of ``rbp_port`` with ``--release``
     - 30 min (the project's CI ran beside it)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     - about 5 min
     - built; global route 0, 0 and 0 edges over, 0 router violations after the repair
       stage and after the hold stage
   * - sign-off of ``rbp_top`` with ``--release``
     - 99 min (DRC the longest)
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts
     - about 7 min
     - all passed, each bad case failed as it must
   * - ``make signoff`` in all
     - 8,688 s (2 h 25 min), status 0
     -
   * - ``make views``
     - 111 s, status 0
     - every view built and checked

Times are file times in the release build folder.

Sign-off
--------

::

    SIGNOFF PASS rbp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing under ``not_run``. The pending list is
empty, so the release bars found nothing open. The top's levels check read the
partition's passing run of the same GDS. The record check held the figures to
``runs/signoff.csv``, recorded before the run from layouts built by the same flow at 8
threads in a scratch checkout; this run's figures equal the recorded ones (the block's power
was recorded as the partition's eight times plus the block's own cells, 270.929 mW, and this
run read 270.953 mW). The release's final DEFs of both levels equal, apart from their
dates, those of the scratch build that the record and the series' last row came from.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +64.4 ps, +16.3 ps (release 1.2: +61.9, +15.8)
     - +60.9 ps, +19.1 ps, partitions by their views (release 1.2: +56.8, +16.7)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.38 mW (SRAMs 13.04 mW, leakage 1.08 mW)
     - 270.95 mW (each partition 32.38 mW)
   * - worst static IR drop
     - 2.58 mV VDD and 2.74 mV VSS, both at the port buffers under the data edge
       (57.7, 118.0 and 117.7) (share 5.6 mV; release 1.2: 2.94 at a clock leaf buffer,
       2.59)
     - 5.95 mV VDD, 7.45 mV VSS (share 11.2 mV; release 1.2: 5.93, 7.43)
   * - die area (goal)
     - 14,524 um2 (14,550)
     - 145,334 um2 (146,000)
   * - cell area, sign-off's utilization
     - 4,932 um2, 78.3% with the SRAMs (release 1.2: 4,904 um2, 78.1%)
     - 3,683 um2 of its own cells (release 1.2: 3,704 um2)
   * - logic cells
     - 25,957
     - 13,195, and 220,851 over all levels
   * - DRC, in the windows drawn
     - 0 in 36 of 156 windows
     - 0 in 292 of 1,458 windows
   * - LVS, router
     - clean, 0 violations
     - clean, 0 violations
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 (the other proved equivalent)
     - 100% lines and branches, 30 of 30

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, both levels
     - pass: partition 53.9% outside the SRAMs (74.1% with them), chains of 746 to 747
       flops; block spine 19.97 um, channels 9.94 um, 2.000:1, chains of 721 to 722; both
       bad partitions fail
   * - four-state reset
     - pass: 44 control outputs known for 320 cycles after reset
   * - testbench under the four-state simulator
     - pass: 12 runs at each level; the bench with unknown lone beats fails the ingress run
   * - Vt share
     - pass: SLVT 6.82% of the partition's logic cells, 12.36% of the top's, 7.13% over the
       block (7.18%, 5.19% and 6.20% of all cells); release 1.2: 6.82%, 12.78% and 7.16%
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 64 chains of 746 to 747 flops, 4 of 721 to 722
   * - memory BIST through the TAP
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.53 and 10.19 mV at the virus, 10.66 and 12.74 mV at 1.25 times its
       power, against 21 mV (release 1.2: 11.10 and 12.52 mV)
   * - flat timing, every mode and corner
     - pass: setup +66.1 ps at SS, hold +17.2 ps at FF, insertion 469.9 ps and skew
       62.0 ps at SS (365.5 and 46.8 ps at TT, 311.8 and 41.4 ps at FF)

Views
-----

::

    virus check: duration 761.100 ns against the window's 761.100 ns
    virus check: clk toggles 1616 times, 1617.6 expected at 0.941 ns
    virus check: PASS
    func  checked      62.008     45.267      1  PASS
    shift checked     753.477     45.267      1  PASS
    bist  checked      62.008     45.267      1  PASS
    SS     5802 values of 2901 ports, largest difference 2.86 ps at eg_in0_data[492] setup  PASS
    TT     5802 values of 2901 ports, largest difference 2.58 ps at eg_in0_data[492] setup  PASS
    FF     5802 values of 2901 ports, largest difference 2.51 ps at eg_in0_data[492] setup  PASS

Each timing view was written in a session of its own with only its corner's libraries
loaded, from constraints without the ports' driving cells, so that the fast view carries
fast clock-to-output and its arcs count no input driver; the model check above compares
each view with flat timing at its corner.

Worst paths
-----------

Each line gives the slack, the start and end, and the largest stages of the data path, by
``scripts/path_summary.py`` on sign-off's reports of the func mode (SS for setup, FF for
hold) and on the flat timing reports of ``make flat-timing``, all from the release build.

Partition, setup at SS::

    +64.4 ps  eg_in_valid -> u_egress.low_q[225]$_DFFE_PP_  (13 stages; largest: rebuffer11592/Y (BUFx3_ASAP7_75t_SL) 43.9, hold11879/Y (BUFx4_ASAP7_75t_R) 41.2, rebuffer2967/Y (BUFx6f_ASAP7_75t_SL) 37.0)
    +65.1 ps  ig_in_bytes[4] -> u_ingress.g_slot[0].vlan_q[5]$_DFFE_PP_  (13 stages; largest: _34127_/Y (AO32x1_ASAP7_75t_R) 49.6, _34114_/Y (AO21x2_ASAP7_75t_L) 47.2, hold9531/Y (BUFx4_ASAP7_75t_R) 40.9)
    +65.4 ps  ig_in_bytes[4] -> u_ingress.g_slot[0].vlan_q[2]$_DFFE_PP_  (13 stages; largest: _34121_/Y (AO32x1_ASAP7_75t_R) 49.2, _34114_/Y (AO21x2_ASAP7_75t_L) 47.2, hold9575/Y (BUFx4_ASAP7_75t_R) 41.1)
    +65.8 ps  ig_in_bytes[4] -> u_ingress.g_slot[0].vlan_q[4]$_DFFE_PP_  (13 stages; largest: _34125_/Y (AO32x1_ASAP7_75t_R) 49.2, _34114_/Y (AO21x2_ASAP7_75t_L) 47.2, hold10199/Y (BUFx4_ASAP7_75t_R) 42.8)
    +66.0 ps  eg_in_valid -> u_egress.low_q[22]$_DFFE_PP_  (12 stages; largest: _27384_/Y (AO32x1_ASAP7_75t_R) 47.0, rebuffer11592/Y (BUFx3_ASAP7_75t_SL) 43.9, rebuffer6926/Y (BUFx10_ASAP7_75t_SL) 41.9)

Partition, hold at FF::

    +16.3 ps  u_node.addr_q[5]$_DFFE_PP_ -> u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 33.7, u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)
    +17.0 ps  u_node.addr_q[9]$_DFFE_PP_ -> u_node.rsp_valid_q$_SDFF_PP0_  (2 stages; largest: u_node.addr_q[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 32.4, u_node.rsp_valid_q$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +17.1 ps  u_node.addr_q[15]$_DFFE_PP_ -> u_node.addr_q[8]$_DFFE_PP_  (2 stages; largest: u_node.addr_q[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 31.3, u_node.addr_q[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +17.3 ps  eg_in_data[316] -> u_egress.low_q[316]$_DFFE_PP_  (6 stages; largest: _27964_/Y (AO32x1_ASAP7_75t_R) 19.9, input4662/Y (BUFx2_ASAP7_75t_R) 18.1, hold10785/Y (BUFx4_ASAP7_75t_R) 16.7)
    +17.4 ps  u_ingress.head_q[11]$_DFFE_PP_ -> u_ingress.g_slot[10].vlan_q[7]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 32.3, u_ingress.g_slot[10].vlan_q[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)

Block, setup at SS::

    +60.9 ps  ig_in7_bytes[4] -> u_port7  (3 stages; largest: input9717/Y (BUFx6f_ASAP7_75t_SL) 15.9, ig_in7_bytes[4] (in) 3.8, u_port7/ig_in_bytes[4] (rbp_port) 0.2)
    +61.1 ps  ig_in3_bytes[4] -> u_port3  (3 stages; largest: input7629/Y (BUFx6f_ASAP7_75t_SL) 15.9, ig_in3_bytes[4] (in) 3.6, u_port3/ig_in_bytes[4] (rbp_port) 0.2)
    +63.0 ps  ig_in6_bytes[4] -> u_port6  (3 stages; largest: input9195/Y (BUFx6f_ASAP7_75t_SL) 15.8, ig_in6_bytes[4] (in) 3.5, u_port6/ig_in_bytes[4] (rbp_port) 0.2)
    +63.1 ps  ig_in2_bytes[4] -> u_port2  (3 stages; largest: input7107/Y (BUFx6f_ASAP7_75t_SL) 15.8, ig_in2_bytes[4] (in) 3.6, u_port2/ig_in_bytes[4] (rbp_port) 0.2)
    +63.6 ps  ig_in7_bytes[6] -> u_port7  (3 stages; largest: input9719/Y (BUFx6f_ASAP7_75t_SL) 16.1, ig_in7_bytes[6] (in) 4.0, u_port7/ig_in_bytes[6] (rbp_port) 0.2)

Block, hold at FF::

    +19.1 ps  u_counters.count_q[24][3]$_SDFFE_PP0P_ -> u_counters.count_q[24][4]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[24][3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 34.4, u_counters.count_q[24][4]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +19.2 ps  u_counters.count_q[54][2]$_SDFFE_PP0P_ -> u_bist.part_done_q[2]$_SDFF_PP0_  (2 stages; largest: u_counters.count_q[54][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 34.1, u_bist.part_done_q[2]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R) 0.3)
    +19.4 ps  u_counters.count_q[22][2]$_SDFFE_PP0P_ -> u_counters.count_q[23][3]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[22][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 33.6, u_counters.count_q[23][3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.3)
    +19.4 ps  u_counters.count_q[46][3]$_SDFFE_PP0P_ -> u_counters.count_q[44][3]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[46][3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 34.1, u_counters.count_q[44][3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +19.4 ps  u_counters.count_q[5][3]$_SDFFE_PP0P_ -> u_counters.count_q[7][5]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[5][3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 34.2, u_counters.count_q[7][5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 0.2)

Flat, setup at SS::

    +66.1 ps  u_counters.count_q[51][0]$_SDFFE_PP0P_ -> u_counters.count_q[51][31]$_SDFFE_PP0P_  (27 stages; largest: u_counters.count_q[51][0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 91.2, _22727_/Y (NOR2x1_ASAP7_75t_R) 45.2, _22771_/Y (OR3x1_ASAP7_75t_SL) 38.4)
    +69.6 ps  u_counters.count_q[44][0]$_SDFFE_PP0P_ -> u_counters.count_q[44][31]$_SDFFE_PP0P_  (27 stages; largest: u_counters.count_q[44][0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 89.1, _21799_/Y (OR3x1_ASAP7_75t_SL) 40.8, _21904_/Y (OR3x1_ASAP7_75t_SL) 35.7)
    +70.1 ps  ig_in7_bytes[4] -> u_port7/u_ingress.g_slot[0].vlan_q[5]$_DFFE_PP_  (14 stages; largest: u_port7/_34127_/Y (AO32x1_ASAP7_75t_R) 50.7, u_port7/_34114_/Y (AO21x2_ASAP7_75t_L) 48.0, u_port7/_34115_/Y (AO21x2_ASAP7_75t_SL) 41.1)
    +70.3 ps  ig_in3_bytes[4] -> u_port3/u_ingress.g_slot[0].vlan_q[5]$_DFFE_PP_  (14 stages; largest: u_port3/_34127_/Y (AO32x1_ASAP7_75t_R) 50.7, u_port3/_34114_/Y (AO21x2_ASAP7_75t_L) 48.0, u_port3/_34115_/Y (AO21x2_ASAP7_75t_SL) 41.1)
    +71.1 ps  ig_in7_bytes[4] -> u_port7/u_ingress.g_slot[0].vlan_q[2]$_DFFE_PP_  (14 stages; largest: u_port7/_34121_/Y (AO32x1_ASAP7_75t_R) 49.8, u_port7/_34114_/Y (AO21x2_ASAP7_75t_L) 48.0, u_port7/hold9575/Y (BUFx4_ASAP7_75t_R) 41.3)

Flat, hold at FF::

    +17.2 ps  u_port2/u_node.addr_q[5]$_DFFE_PP_ -> u_port2/u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_port2/u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 34.5, u_port2/u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)
    +17.2 ps  u_port6/u_node.addr_q[5]$_DFFE_PP_ -> u_port6/u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_port6/u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 34.5, u_port6/u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)
    +17.2 ps  u_port3/u_node.addr_q[5]$_DFFE_PP_ -> u_port3/u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_port3/u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 34.5, u_port3/u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)
    +17.2 ps  u_port7/u_node.addr_q[5]$_DFFE_PP_ -> u_port7/u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_port7/u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 34.5, u_port7/u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)
    +17.2 ps  u_port0/u_node.addr_q[5]$_DFFE_PP_ -> u_port0/u_node.rsp_rdata_q[11]$_DFFE_PP_  (2 stages; largest: u_port0/u_node.addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 34.5, u_port0/u_node.rsp_rdata_q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)

What limits them: the partition's setup, the paths from its input pins (``eg_in_valid`` into
the egress low word, ``ig_in_bytes[4]`` into the ingress VLAN slots) under the input budget,
through repair and hold buffers and an AO32 or AO21 per stage; the block's setup, the ingress
byte inputs through their port buffers into the partitions' setup arcs; flat setup, the drop
counters' 32-bit increment (27 stages, OR3 carry chain) and the same ingress inputs into the
partitions' VLAN slots. Hold at every level is set by scan-in paths from one flop's QN to the
next flop's SI (the partition's ``tbus`` node registers, the block's drop counters), which
repair holds just above its target, and at the partition by one egress data input
(``eg_in_data[316]``, +17.3 ps) whose hold buffers the routed repair placed.

What was not checked or is estimated
------------------------------------

* SRAM power, timing and drop rest on typical-only views (timed with a 10% derate), so
  power and IR drop are estimates.
* DRC ran on the windows that sign-off drew (36 of 156 and 292 of 1,458). LVS traced the
  GDS's metal and vias to the cells' pins, with no device extracted, since the kit has no
  LVS deck, and the partitions were not checked inside at the top.
* The top's sign-off times the partitions by their Liberty views; flat timing covers the
  hierarchy.
* Equivalence was proved with ``scan_en`` at 0. Power leaves out glitches, since its
  activity comes from a run without cell delays.
* The partition's worst drop is now at the port buffers under the data edge on both rails:
  VDD 2.58 mV (2.94 mV at a clock leaf buffer in release 1.2, that spot now 1.46 mV) and VSS
  2.74 mV, 0.15 mV over release 1.2's at the same place, where the routed repair's hold
  buffers for the egress data inputs changed the band of port buffers. Inside the 5.6 mV
  share; not fixed (``port_ir.rst``, revision 1.3).
* Flat timing's clock skew at SS rose from 56.9 to 62.0 ps (limit 100 ps) and insertion
  from 464.5 to 469.9 ps (limit 595 ps), since the partition's largest clock buffers moved
  up to 2.7 um after the clock tree was balanced.
* The virus activity file names the RTL hierarchy, so a power tool that reads it onto the
  final netlists finds the ports and registers but few combinational nets.
