Release 1.1
===========

Release 1.1 was built from commit 97bd2d0 on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-26 and 27. Both levels passed their whole
sign-off under the release bars, every project check passed on the same layouts, and
``make views`` built and checked every hand-off view. It differs from release 1.0 in the
layout flow only (the RTL, constraints and testbench are those of release 1.0): the pruning
SRAMs side by side and a density limit under the data edge, the block's cells kept from
under the M7 straps and spread in the spine, a global route with no overflow before
detailed routing at both levels, the row-end straps kept whole, and the partition's repair
on the extracted route (Global-route overflow before release 1.0, Partition IR drop at the
power virus, in Runs).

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
     - about 3 min
     - built; global route 1, 1, 1 and 0 edges over (first, repair rounds, afresh), 0
       router violations after the repair stage
   * - sign-off of ``rbp_port`` with ``--release``
     - 29 min (the project's CI ran beside it)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     - about 3 min
     - built; global route 0, 0 and 0 edges over, 0 router violations after the repair
       stage
   * - sign-off of ``rbp_top`` with ``--release``
     - 106 min (DRC the longest)
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts
     - about 6 min
     - all passed, each bad case failed as it must
   * - ``make signoff`` in all
     - 8,865 s (2 h 28 min), status 0
     -
   * - ``make views``
     - 119 s, status 0
     - every view built and checked

Sign-off
--------

::

    SIGNOFF PASS rbp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing under ``not_run``. The pending list is
empty, so the release bars found nothing open. The top's levels check read the
partition's passing run of the same GDS. The record check held the figures to
``runs/signoff.csv``, recorded before the run from layouts built from the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +52.3 ps, +16.4 ps (release 1.0: +49.1, +12.6)
     - +53.7 ps, +12.8 ps, partitions by their views (release 1.0: +36.8, +14.7)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.22 mW (SRAMs 13.04 mW)
     - 269.07 mW (each partition 32.22 mW)
   * - worst static IR drop
     - 2.40 mV VDD at a port buffer under the data edge (58.1, 117.5), 2.52 mV VSS at
       (57.9, 117.7) (share 5.6 mV; release 1.0: 2.43, 2.15)
     - 5.92 mV VDD, 7.41 mV VSS (share 11.2 mV; release 1.0: 5.94, 7.43)
   * - die area (goal)
     - 14,524 um2 (14,550)
     - 145,334 um2 (146,000)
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
     - pass: partition 53.9% outside the SRAMs (74.1% with them), the way SRAMs facing
       each other across 11.14 um, chains of 746 to 747 flops; block spine 19.97 um,
       channels 9.94 um, chains of 721 to 722; both bad partitions fail
   * - four-state reset
     - pass: 44 control outputs known for 320 cycles after reset
   * - testbench under the four-state simulator
     - pass: 12 runs at each level; the bench with unknown lone beats fails the ingress run
   * - Vt share
     - pass: SLVT 2.07% of the partition's logic cells, 14.16% of the top's (2.28% and
       5.42% of all cells)
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 64 chains of 746 to 747 flops, 4 of 721 to 722
   * - memory BIST through the TAP
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.32 and 9.93 mV at the virus, 10.40 and 12.41 mV at 1.25 times its
       power, against 21 mV
   * - flat timing, every mode and corner
     - pass: setup +52.6 ps at SS, hold +12.9 ps at FF, insertion 453.9 ps and skew
       43.7 ps at SS (302.1 ps and 30.9 ps at FF)

Views
-----

::

    virus check: duration 761.100 ns against the window's 761.100 ns
    virus check: clk toggles 1616 times, 1617.6 expected at 0.941 ns
    virus check: PASS
    func  checked      54.489     32.003      1  PASS
    shift checked     750.698     32.003      1  PASS
    bist  checked      54.489     32.003      1  PASS
    SS     5802 values of 2901 ports, largest difference 3.15 ps at eg_in0_data[493] setup  PASS
    TT     5802 values of 2901 ports, largest difference -2.96 ps at eg_in0_data[493] hold  PASS
    FF     5802 values of 2901 ports, largest difference -2.62 ps at eg_in0_data[493] hold  PASS

Worst paths
-----------

Each line gives the slack, the start and end, and the largest stages of the data path, by
``scripts/path_summary.py`` on sign-off's reports of the func mode (SS for setup, FF for
hold) and on the flat timing reports of ``make flat-timing``, all from the release build.

Partition, setup at SS::

    +52.3 ps  ig_in_bytes[5] -> u_ingress.g_slot[3].vlan_q[8]$_DFFE_PP_  (12 stages; largest: _34169_/Y (AO32x2_ASAP7_75t_L) 63.4, hold9765/Y (BUFx2_ASAP7_75t_R) 49.7)
    +52.8 ps  ig_in_bytes[1] -> u_ingress.g_slot[5].vlan_q[9]$_DFFE_PP_  (14 stages; largest: _34268_/Y (AO32x1_ASAP7_75t_R) 54.4, _34264_/Y (AO32x1_ASAP7_75t_L) 54.1)
    +53.1 ps  ig_in_bytes[5] -> u_ingress.head_q[39]$_DFFE_PP_  (14 stages; largest: _34019_/Y (AO221x2_ASAP7_75t_SL) 45.5, hold9420/Y (BUFx4_ASAP7_75t_R) 42.9)
    +53.3 ps  ig_in_bytes[5] -> u_ingress.g_slot[3].vlan_q[11]$_DFFE_PP_  (12 stages; largest: _34169_/Y (AO32x2_ASAP7_75t_L) 63.4, hold9765/Y (BUFx2_ASAP7_75t_R) 49.7)
    +53.8 ps  ig_in_bytes[5] -> u_ingress.head_q[33]$_DFFE_PP_  (14 stages; largest: _34019_/Y (AO221x2_ASAP7_75t_SL) 45.5, hold9353/Y (BUFx4_ASAP7_75t_R) 42.3)

Partition, hold at FF::

    +16.4 ps  u_ingress.head_q[75]$_DFFE_PP_ -> u_ingress.head_q[69]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[75]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 37.0, u_ingress.head_q[69]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.0)
    +16.5 ps  u_egress.head_data_q[317]$_DFFE_PP_ -> u_egress.head_data_q[290]$_DFFE_PP_  (2 stages; largest: u_egress.head_data_q[317]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 38.3, u_egress.head_data_q[290]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.6 ps  u_ingress.s7_mask[5]$_DFF_P_ -> u_ingress.s6_tree[1]$_DFF_P_  (2 stages; largest: u_ingress.s7_mask[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 36.3, u_ingress.s6_tree[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.7 ps  u_egress.head_data_q[311]$_DFFE_PP_ -> u_egress.head_data_q[308]$_DFFE_PP_  (2 stages; largest: u_egress.head_data_q[311]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 36.9, u_egress.head_data_q[308]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.0)
    +16.7 ps  u_ingress.head_q[10]$_DFFE_PP_ -> u_ingress.g_slot[10].vlan_q[4]$_DFFE_PP_  (2 stages; largest: u_ingress.head_q[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 31.9, u_ingress.g_slot[10].vlan_q[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)

Block, setup at SS::

    +53.7 ps  ig_in4_bytes[4] -> u_port4  (3 stages; largest: input8188/Y (BUFx6f_ASAP7_75t_SL) 17.3, ig_in4_bytes[4] (in) 5.0)
    +54.0 ps  ig_in4_bytes[1] -> u_port4  (3 stages; largest: input8185/Y (BUFx3_ASAP7_75t_SL) 17.5, ig_in4_bytes[1] (in) 2.7)
    +54.1 ps  ig_in7_bytes[1] -> u_port7  (3 stages; largest: input9751/Y (BUFx3_ASAP7_75t_SL) 17.1, ig_in7_bytes[1] (in) 2.4)
    +54.3 ps  ig_in0_bytes[1] -> u_port0  (3 stages; largest: input6097/Y (BUFx3_ASAP7_75t_SL) 17.4, ig_in0_bytes[1] (in) 2.6)
    +54.3 ps  ig_in0_bytes[4] -> u_port0  (3 stages; largest: input6100/Y (BUFx6f_ASAP7_75t_SL) 17.0, ig_in0_bytes[4] (in) 5.0)

Block, hold at FF::

    +12.8 ps  u_counters.count_q[8][5]$_SDFFE_PP0P_ -> u_counters.count_q[9][6]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[8][5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL) 27.1, u_counters.count_q[9][6]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +14.1 ps  u_counters.count_q[50][5]$_SDFFE_PP0P_ -> u_counters.count_q[50][7]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[50][5]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 28.9, u_counters.count_q[50][7]$_SDFFE_PP0P_/SI (SDFHx2_ASAP7_75t_L) 0.6)
    +14.6 ps  u_counters.count_q[6][4]$_SDFFE_PP0P_ -> u_counters.count_q[5][5]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[6][4]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 28.8, u_counters.count_q[5][5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +14.9 ps  u_counters.count_q[7][5]$_SDFFE_PP0P_ -> u_counters.count_q[7][4]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[7][5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 34.4, u_counters.count_q[7][4]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_SL) 0.1)
    +15.1 ps  u_cfg.out_data_q[56]$_DFFE_PP_ -> u_cfg.out_data_q[27]$_DFFE_PP_  (2 stages; largest: u_cfg.out_data_q[56]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 30.2, u_cfg.out_data_q[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.2)

Flat, setup at SS::

    +52.6 ps  u_port3/u_ingress.head_q[4]$_DFFE_PP_ -> u_port3/u_ingress.s2_early[2]$_DFF_P_  (16 stages; largest: u_port3/u_ingress.head_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 78.9, u_port3/rebuffer1443/Y (INVx5_ASAP7_75t_R) 71.7)
    +52.6 ps  u_port2/u_ingress.head_q[4]$_DFFE_PP_ -> u_port2/u_ingress.s2_early[2]$_DFF_P_  (16 stages; largest: u_port2/u_ingress.head_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 78.9, u_port2/rebuffer1443/Y (INVx5_ASAP7_75t_R) 71.7)
    +52.6 ps  u_port5/u_ingress.head_q[4]$_DFFE_PP_ -> u_port5/u_ingress.s2_early[2]$_DFF_P_  (16 stages; largest: u_port5/u_ingress.head_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 78.9, u_port5/rebuffer1443/Y (INVx5_ASAP7_75t_R) 71.7)
    +52.6 ps  u_port1/u_ingress.head_q[4]$_DFFE_PP_ -> u_port1/u_ingress.s2_early[2]$_DFF_P_  (16 stages; largest: u_port1/u_ingress.head_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 78.9, u_port1/rebuffer1443/Y (INVx5_ASAP7_75t_R) 71.7)
    +52.6 ps  u_port7/u_ingress.head_q[4]$_DFFE_PP_ -> u_port7/u_ingress.s2_early[2]$_DFF_P_  (16 stages; largest: u_port7/u_ingress.head_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 78.9, u_port7/rebuffer1443/Y (INVx5_ASAP7_75t_R) 71.7)

Flat, hold at FF::

    +12.9 ps  u_counters.count_q[8][5]$_SDFFE_PP0P_ -> u_counters.count_q[9][6]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[8][5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL) 27.4, u_counters.count_q[9][6]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +14.3 ps  u_counters.count_q[50][5]$_SDFFE_PP0P_ -> u_counters.count_q[50][7]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[50][5]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 29.2, u_counters.count_q[50][7]$_SDFFE_PP0P_/SI (SDFHx2_ASAP7_75t_L) 0.6)
    +14.8 ps  u_counters.count_q[6][4]$_SDFFE_PP0P_ -> u_counters.count_q[5][5]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[6][4]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L) 29.1, u_counters.count_q[5][5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.2)
    +15.2 ps  u_cfg.out_data_q[56]$_DFFE_PP_ -> u_cfg.out_data_q[27]$_DFFE_PP_  (2 stages; largest: u_cfg.out_data_q[56]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) 30.4, u_cfg.out_data_q[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.2)
    +15.7 ps  u_counters.count_q[7][5]$_SDFFE_PP0P_ -> u_counters.count_q[7][4]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[7][5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 35.1, u_counters.count_q[7][4]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_SL) 0.1)

What limits them: the partition's setup, the ingress byte count from its input pins into
the VLAN slots and the header register (an AO32 per stage and the hold buffers on the
input, under the input budget); the block's setup, the ingress inputs through their port
buffers into the partitions, under the pins' budgets; flat setup, the partition's ingress
parse from ``head_q`` to ``s2_early`` (16 stages). Hold at every level is set by scan-in
paths from one flop's QN to the next flop's SI (the drop counters at the block, the header
registers in the partition), which repair holds just above its margin.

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
* The rule that no IR fix loses slack is not kept on this arrangement: the series rebuilt
  step by step shows losses of 0.2 to 6.0 ps at single figures, not won back
  (``port_ir.rst``).
* The virus activity file names the RTL hierarchy, so a power tool that reads it onto the
  final netlists finds the ports and registers but few combinational nets.
