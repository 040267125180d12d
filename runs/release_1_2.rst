Release 1.2
===========

Release 1.2 was built from commit 297deb1 on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-27. Both levels passed their whole sign-off
under the release bars, every project check passed on the same layouts, and ``make views``
built and checked every hand-off view. It differs from release 1.1 in the layout flow only
(the RTL, constraints and testbench are those of release 1.1): the partition's repair aims
45 ps over the setup target and 15 ps over the hold target (was 30 and 12), the block's 50 and
14 ps (was 30 and 10), and the partition's global route is routed afresh only where the
repair rounds left edges over. The targets win back the slack that the partition's IR fixes
had lost, step by step (Partition IR drop at the power virus, in Runs).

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
     - with the top's below, about 12 min
     - built; global route 0, 0 and 0 edges over (first route and two repair rounds, no
       route afresh), 0 router violations after the repair stage
   * - sign-off of ``rbp_port`` with ``--release``
     - 34 min (the project's CI ran beside it and the partition's layout)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     -
     - built; global route 0, 0 and 0 edges over, 0 router violations after the repair
       stage
   * - sign-off of ``rbp_top`` with ``--release``
     - 85 min (DRC the longest)
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts
     - about 6 min
     - all passed, each bad case failed as it must
   * - ``make signoff`` in all
     - 7,962 s (2 h 13 min), status 0
     -
   * - ``make views``
     - 98 s, status 0
     - every view built and checked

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
was recorded as the partition's eight times plus the block's own cells, 270.202 mW, and this
run read 270.2025 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +61.9 ps, +15.8 ps (release 1.1: +52.3, +16.4)
     - +56.8 ps, +16.7 ps, partitions by their views (release 1.1: +53.7, +12.8)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.30 mW (SRAMs 13.04 mW, leakage 1.08 mW)
     - 270.20 mW (each partition 32.30 mW)
   * - worst static IR drop
     - 2.94 mV VDD at a clock leaf buffer (111.1, 88.8), 2.59 mV VSS at a port buffer
       under the data edge (58.2, 117.7) (share 5.6 mV; release 1.1: 2.40, 2.52)
     - 5.93 mV VDD, 7.43 mV VSS (share 11.2 mV; release 1.1: 5.92, 7.41)
   * - die area (goal)
     - 14,524 um2 (14,550)
     - 145,334 um2 (146,000)
   * - cell area, sign-off's utilization
     - 4,904 um2, 78.1% with the SRAMs (release 1.1: 4,840 um2, 77.7%)
     - 3,704 um2 of its own cells (release 1.1: 3,533 um2)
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
     - pass: SLVT 6.82% of the partition's logic cells, 12.78% of the top's (7.23% and
       9.05% of all cells); release 1.1: 2.07% and 14.16%
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 64 chains of 746 to 747 flops, 4 of 721 to 722
   * - memory BIST through the TAP
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.88 and 10.02 mV at the virus, 11.10 and 12.52 mV at 1.25 times its
       power, against 21 mV (release 1.1: 10.40 and 12.41 mV)
   * - flat timing, every mode and corner
     - pass: setup +63.8 ps at SS, hold +16.2 ps at FF, insertion 464.5 ps and skew
       56.9 ps at SS (362.6 and 44.2 ps at TT, 310.0 and 40.0 ps at FF)

Views
-----

::

    virus check: duration 761.100 ns against the window's 761.100 ns
    virus check: clk toggles 1616 times, 1617.6 expected at 0.941 ns
    virus check: PASS
    func  checked      59.655     38.769      1  PASS
    shift checked     752.015     38.769      1  PASS
    bist  checked      59.655     38.769      1  PASS
    SS     5802 values of 2901 ports, largest difference -2.94 ps at eg_in0_data[492] hold  PASS
    TT     5802 values of 2901 ports, largest difference -2.89 ps at eg_in0_data[492] hold  PASS
    FF     5802 values of 2901 ports, largest difference 2.92 ps at eg_in0_data[492] setup  PASS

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

    +61.9 ps  eg_in_valid -> u_egress.low_q[461]$_DFFE_PP_  (14 stages; largest: _28254_/Y (AO32x1_ASAP7_75t_L) 39.4, hold13168/Y (BUFx2_ASAP7_75t_R) 38.0, _27325_/Y (OR2x6_ASAP7_75t_SL) 31.1)
    +64.7 ps  ig_in_bytes[0] -> u_ingress.head_q[6]$_DFFE_PP_  (13 stages; largest: input4946/Y (BUFx4_ASAP7_75t_R) 44.4, hold9599/Y (BUFx4_ASAP7_75t_R) 41.3, hold9600/Y (BUFx4_ASAP7_75t_R) 41.0)
    +66.0 ps  ig_in_valid -> u_ingress.head_bytes_q[5]$_DFFE_PP_  (13 stages; largest: _44866_/Y (AO32x1_ASAP7_75t_R) 61.3, rebuffer6910/Y (BUFx2_ASAP7_75t_SL) 59.8, hold11447/Y (BUFx4_ASAP7_75t_R) 45.0)
    +66.7 ps  eg_in_valid -> u_egress.low_q[225]$_DFFE_PP_  (13 stages; largest: rebuffer11592/Y (BUFx3_ASAP7_75t_SL) 43.9, hold11879/Y (BUFx4_ASAP7_75t_R) 41.1, rebuffer2967/Y (BUFx6f_ASAP7_75t_SL) 37.1)
    +66.7 ps  ig_in_last -> u_ingress.g_slot[14].vlan_q[6]$_DFFE_PP_  (13 stages; largest: _33248_/Y (OR3x4_ASAP7_75t_SL) 57.0, _34514_/Y (AO32x1_ASAP7_75t_L) 52.8, hold9534/Y (BUFx4_ASAP7_75t_R) 41.9)

Partition, hold at FF::

    +15.8 ps  u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 38.8, u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.1 ps  u_node.addr_q[9]$_DFFE_PP_ -> u_node.rsp_valid_q$_SDFF_PP0_  (2 stages; largest: u_node.addr_q[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 31.9, u_node.rsp_valid_q$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.1 ps  u_ingress.head_q[92]$_DFFE_PP_ -> u_ingress.head_q[89]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[92]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 40.0, u_ingress.head_q[89]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.3 ps  u_ingress.head_q[0]$_DFFE_PP_ -> u_ingress.g_slot[13].vlan_q[10]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 31.6, u_ingress.g_slot[13].vlan_q[10]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.2)
    +16.5 ps  u_ingress.head_q[12]$_DFFE_PP_ -> u_ingress.g_slot[10].vlan_q[0]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 36.4, u_ingress.g_slot[10].vlan_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.4)

Block, setup at SS::

    +56.8 ps  cfg_in_last -> u_cfg.address_q[29]$_DFFE_PP_  (11 stages; largest: rebuffer33/Y (BUFx4_ASAP7_75t_R) 58.2, _14226_/Y (OR2x6_ASAP7_75t_L) 35.4, hold25100/Y (BUFx2_ASAP7_75t_R) 33.8)
    +57.4 ps  cfg_in_last -> u_cfg.have_header_q$_SDFFE_PP0P_  (11 stages; largest: rebuffer33/Y (BUFx4_ASAP7_75t_R) 58.2, _14226_/Y (OR2x6_ASAP7_75t_L) 35.4, hold25100/Y (BUFx2_ASAP7_75t_R) 33.8)
    +57.7 ps  eg_in7_valid -> u_port7  (3 stages; largest: input6045/Y (BUFx6f_ASAP7_75t_SL) 15.9, eg_in7_valid (in) 6.1, u_port7/eg_in_valid (rbp_port) 0.2)
    +58.2 ps  eg_in3_valid -> u_port3  (3 stages; largest: input3941/Y (BUFx3_ASAP7_75t_SL) 17.0, eg_in3_valid (in) 4.0, u_port3/eg_in_valid (rbp_port) 0.1)
    +59.5 ps  eg_in7_last -> u_port7  (3 stages; largest: input6032/Y (BUFx3_ASAP7_75t_SL) 17.6, eg_in7_last (in) 3.0, u_port7/eg_in_last (rbp_port) 0.2)

Block, hold at FF::

    +16.7 ps  u_counters.count_q[2][2]$_SDFFE_PP0P_ -> u_counters.count_q[7][6]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[2][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 31.6, u_counters.count_q[7][6]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 0.2)
    +16.8 ps  u_counters.count_q[35][2]$_SDFFE_PP0P_ -> u_counters.count_q[34][2]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[35][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 31.5, u_counters.count_q[34][2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.1)
    +16.8 ps  u_counters.count_q[7][2]$_SDFFE_PP0P_ -> u_counters.count_q[7][1]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[7][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 31.7, u_counters.count_q[7][1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.1)
    +16.8 ps  u_counters.select_q[40]$_SDFF_PP0_ -> u_counters.count_q[47][18]$_SDFFE_PP0P_  (2 stages; largest: u_counters.select_q[40]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL) 31.0, u_counters.count_q[47][18]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 0.2)
    +16.9 ps  u_counters.select_q[41]$_SDFF_PP0_ -> u_counters.select_q[47]$_SDFF_PP0_  (2 stages; largest: u_counters.select_q[41]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL) 31.3, u_counters.select_q[47]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 0.1)

Flat, setup at SS::

    +63.8 ps  u_counters.count_q[9][0]$_SDFFE_PP0P_ -> u_counters.count_q[9][31]$_SDFFE_PP0P_  (26 stages; largest: u_counters.count_q[9][0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 91.1, _17132_/Y (OR3x2_ASAP7_75t_SL) 40.6, _17140_/Y (OR3x2_ASAP7_75t_SL) 39.4)
    +66.1 ps  eg_in7_valid -> u_port7/u_egress.low_q[461]$_DFFE_PP_  (15 stages; largest: u_port7/_28254_/Y (AO32x1_ASAP7_75t_L) 41.4, u_port7/hold13168/Y (BUFx2_ASAP7_75t_R) 39.6, u_port7/_27325_/Y (OR2x6_ASAP7_75t_SL) 31.3)
    +66.5 ps  eg_in3_valid -> u_port3/u_egress.low_q[461]$_DFFE_PP_  (15 stages; largest: u_port3/_28254_/Y (AO32x1_ASAP7_75t_L) 41.4, u_port3/hold13168/Y (BUFx2_ASAP7_75t_R) 39.6, u_port3/_27325_/Y (OR2x6_ASAP7_75t_SL) 31.3)
    +66.9 ps  cfg_in_valid -> u_cfg.wdata_q[60]$_DFFE_PP_  (10 stages; largest: rebuffer15872/Y (BUFx4_ASAP7_75t_R) 58.9, hold25223/Y (BUFx2_ASAP7_75t_R) 58.2, _14338_/Y (AO32x1_ASAP7_75t_R) 52.5)
    +67.9 ps  eg_in6_valid -> u_port6/u_egress.low_q[461]$_DFFE_PP_  (15 stages; largest: u_port6/_28254_/Y (AO32x1_ASAP7_75t_L) 41.4, u_port6/hold13168/Y (BUFx2_ASAP7_75t_R) 39.6, u_port6/_27325_/Y (OR2x6_ASAP7_75t_SL) 31.3)

Flat, hold at FF::

    +16.2 ps  u_port3/u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_port3/u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_port3/u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 39.3, u_port3/u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.2 ps  u_port2/u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_port2/u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_port2/u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 39.3, u_port2/u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.2 ps  u_port6/u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_port6/u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_port6/u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 39.3, u_port6/u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.2 ps  u_port7/u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_port7/u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_port7/u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 39.3, u_port7/u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.2 ps  u_port0/u_node.rsp_rdata_q[13]$_DFFE_PP_ -> u_port0/u_node.wdata_q[13]$_DFFE_PP_  (2 stages; largest: u_port0/u_node.rsp_rdata_q[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 39.3, u_port0/u_node.wdata_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)

What limits them: the partition's setup, the paths from its input pins (``eg_in_valid``
into the egress low word, ``ig_in_bytes`` and ``ig_in_valid`` into the ingress header
registers) under the input budget, through the hold buffers on the inputs and an AO32 per
stage; the block's setup, the configuration inputs ``cfg_in_last`` and ``cfg_in_valid``
through their repair buffers and hold buffers into the configuration decoder, and the egress
inputs through their port buffers into the partitions; flat setup, the drop counters' 32-bit
increment (26 stages, OR3 carry chain) and the same egress inputs. Hold at every level is set
by scan-in paths from one flop's QN to the next flop's SI (the partition's ``tbus`` node and
header registers, the block's drop counters), which repair holds just above its target.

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
* The partition's VDD drop rose from 2.40 to 2.94 mV, at a clock leaf buffer and a repair
  buffer of the wider setup target on one rail between regular straps; it is inside the
  5.6 mV share and not fixed in this release (``port_ir.rst``).
* The wider targets cost cells: the partition's SLVT share rose from 2.07% to 6.82% of its
  logic cells and its cell area by 1.3%, the block's own cell area by 4.8%; power rose from
  269.07 to 270.20 mW.
* The virus activity file names the RTL hierarchy, so a power tool that reads it onto the
  final netlists finds the ports and registers but few combinational nets.
