Release 1.4
===========

Release 1.4 was built from commit 2f80105 on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-27. Both levels passed their whole sign-off
under the release bars and every project check passed on the same layouts. It differs from
release 1.3 in the layout flow only (the RTL, constraints and testbench are those of release
1.3): spare-cell groups at both levels (Design plan, ECO provision), repair stages that give
the spare flops back their own cell, and the wins-back of the setup that the spares cost
(Spare cells, in Runs). The outline, pins and bump map are those of release 1.3.

``make views`` at the release commit stopped in the timing-model check, whose annotation
check counted the spare gates' outputs, which have no net, as 2,316 unannotated drivers.
Commit 7d8c1e1 leaves such outputs out of that check, as flat timing already did, and adds
the virus activity of the final netlists to the views. ``make views`` then ran again at
7d8c1e1 on the same build folder; no layout, netlist or sign-off report was rebuilt, since
the commits between change only the views' scripts and records.

Commands and time
-----------------

::

    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8     # at 2f80105
    make views                                                 # at 2f80105, stopped
    make views                                                 # at 7d8c1e1

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis and layout of the partition, its GDS and views
     - about 5 min
     - built; global route 1, 7 and 1 edges over after the first route and two repair
       rounds, 0 after the route afresh; 0 router violations after the repair stage; 27
       clock buffers under the strap pairs; 4 of 41 hold buffers on late paths taken out
   * - sign-off of ``rbp_port`` with ``--release``
     - 30 min (the project's CI ran beside it)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     - about 4 min
     - built; global route 2, 0 and 0 edges over; 0 router violations after the repair
       stage and the hold stage; 2 of 5 hold buffers on late paths taken out, 12 port
       buffers resized
   * - sign-off of ``rbp_top`` with ``--release``
     - 88 min (DRC the longest)
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts
     - about 6 min
     - all passed, each bad case failed as it must
   * - ``make signoff`` in all
     - 7,923 s (2 h 12 min), status 0
     -
   * - ``make views`` at 2f80105
     - 80 s, status 2
     - the timing-model check failed on the spare outputs, as above
   * - ``make views`` at 7d8c1e1
     - 933 s, status 0
     - every view built and checked

Times are file times in the release build folder.

Sign-off
--------

::

    SIGNOFF PASS rbp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing under ``not_run``. The top's levels check
read the partition's passing run of the same GDS. The record check held the figures to
``runs/signoff.csv``, recorded before the run from layouts built by the same flow at 8
threads in a scratch checkout (the block's power as the partition's eight times plus the
block's own cells, 270.714 mW; this run read 270.714 mW). The release's final DEFs of both
levels equal those of that scratch build. Sign-off took the spare flops and gates: its
equivalence, RTL, structure, design, crossings and mutant checks passed with them, so no
check was listed as unable to take them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +71.0 ps, +16.4 ps (release 1.3: +64.4, +16.3)
     - +66.4 ps, +19.4 ps, partitions by their views (release 1.3: +60.9, +19.1)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.39 mW (SRAMs 13.04 mW, leakage 1.08 mW; release 1.3: 32.38 mW)
     - 270.71 mW (release 1.3: 270.95 mW)
   * - worst static IR drop
     - 2.43 mV VDD and 2.53 mV VSS, both at the port buffers under the data edge
       (57.97, 117.99 and 117.72) (share 5.6 mV; release 1.3: 2.58 and 2.74 at the same
       band)
     - 5.95 mV VDD, 7.45 mV VSS (share 11.2 mV; release 1.3: 5.95, 7.45)
   * - clock latency and skew at the level (sign-off)
     - 193.8 ps, 19.1 ps
     - 466.7 ps, 53.8 ps
   * - die area (goal)
     - 14,524 um2 (14,550)
     - 145,334 um2 (146,000)
   * - cell area, sign-off's utilization
     - 4,970 um2, 78.6% with the SRAMs (release 1.3: 4,932 um2, 78.3%)
     - 3,567 um2 of its own cells (release 1.3: 3,683 um2)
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
     - pass: partition 54.4% outside the SRAMs with the spares (74.4% with the SRAMs),
       chains of 751 to 752 flops; block spine 19.97 um, channels 9.94 um, 2.000:1, chains
       of 727 to 728; both bad partitions fail
   * - spares, both levels
     - pass: partition 19 groups, 342 cells, farthest of 34,876 cells 26.62 um from a group
       (reach 30 um); top 12 groups and the TAP group, 238 cells, farthest of 16,300 spine
       cells 36.42 um (reach 50 um); 13 bad cases of the partition and 3 of the top fail, each
       for its own reason
   * - four-state reset
     - pass: 44 control outputs known for 320 cycles after reset
   * - testbench under the four-state simulator
     - pass: 12 runs at each level; the bench with unknown lone beats fails the ingress run
   * - Vt share
     - pass: SLVT 3.97% of the partition's logic cells, 11.41% of the top's (5.10% and 3.51%
       of all cells); release 1.3: 6.82% and 12.36% (7.18% and 5.19%). Over the block, from
       the two reports' shares and counts, about 4.4% of logic cells and 4.3% of all cells
       (release 1.3: 7.13% and 6.20%)
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 68 chains of 727 to 752 flops
   * - memory BIST through the TAP
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.38 and 9.98 mV at the virus, 10.48 and 12.47 mV at 1.25 times its
       power, against 21 mV (release 1.3: 10.66 and 12.74 mV)
   * - flat timing, every mode and corner
     - pass: setup +66.1 ps at SS, hold +17.1 ps at FF (release 1.3: +66.1, +17.2),
       insertion 467.6 ps and skew 53.7 ps at SS (368.4 and 44.9 ps at TT, 315.8 and
       41.7 ps at FF; release 1.3: 469.9 and 62.0 ps at SS)

Before and after
----------------

Every timing figure is at release 1.3's or above but flat hold, 0.1 ps under, inside the
2 ps that the revision may move it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - partition setup / hold (ps)
     - +64.4 / +16.3
     - +71.0 / +16.4
   * - top setup / hold (ps)
     - +60.9 / +19.1
     - +66.4 / +19.4
   * - flat setup / hold (ps)
     - +66.1 / +17.2
     - +66.1 / +17.1
   * - flat insertion / skew at SS (ps)
     - 469.9 / 62.0
     - 467.6 / 53.7
   * - partition / top / block power (mW)
     - 32.38 / 270.95
     - 32.39 / 270.71
   * - partition drop VDD / VSS (mV)
     - 2.58 / 2.74
     - 2.43 / 2.53
   * - top drop VDD / VSS (mV)
     - 5.95 / 7.45
     - 5.95 / 7.45
   * - block drop at 1.25 times the virus, VDD / VSS (mV)
     - 10.66 / 12.74
     - 10.48 / 12.47
   * - SLVT share of logic cells, partition / top
     - 6.82% / 12.36%
     - 3.97% / 11.41%
   * - partition utilization at placement, sign-off's
     - 53.9%, 78.3%
     - 54.4% with the spares, 78.6%

Views
-----

::

    virus check: duration 761.100 ns against the window's 761.100 ns
    virus check: clk toggles 1616 times, 1617.6 expected at 0.941 ns
    virus check: PASS
    virus activity: 149107088 bytes in 760.95 s, peak memory 5071 MB
    virus check: netlists: 340625 of 340625 nets named over 9 instances (100.00%), at least 99% required
    virus check: netlists: 1225078 of 1225078 cell pins named over 9 instances (100.00%), at least 99% required
    virus check: PASS
    virus check: the file names 8.54% of the netlists' 340625 nets, below 99%
    virus check: rbp_top_virus.saif failed, as it must
    func  checked      66.529     47.280      1  PASS
    shift checked     751.760     47.280      1  PASS
    bist  checked      66.529     47.280      1  PASS
    SS     5802 values of 2901 ports, largest difference -2.33 ps at eg_in0_data[492] hold  PASS
    TT     5802 values of 2901 ports, largest difference -2.23 ps at eg_in0_data[492] hold  PASS
    FF     5802 values of 2901 ports, largest difference -2.09 ps at eg_in0_data[492] hold  PASS

The first three lines check the RTL activity file, the next four the activity of the final
netlists (the same window, and every net and cell pin of both netlists named, each partition
under its own instance; 1,083 nets of each partition and 151 of the top stay unknown for
the whole window), and the next two one of its bad cases, the RTL file read as the netlist
file. Each timing view was written in a session of its own with only its corner's libraries
loaded, from constraints without the ports' driving cells; the model check compares each
view with flat timing at its corner, leaving out the 2,316 spare gate outputs, which have no
net.

Worst paths
-----------

Each line gives the slack, the start and end, and the largest stages of the data path, by
``scripts/path_summary.py`` on sign-off's reports of the func mode (SS for setup, FF for
hold) and on the flat timing reports of ``make flat-timing``, all from the release build.

Partition, setup at SS::

    +71.0 ps  ig_out_ready -> u_ingress.u_queue.entry_q[2][67]$_DFFE_PP_  (13 stages; largest: _35691_/Y (OA211x2_ASAP7_75t_SL) 39.6, _35693_/Y (OR2x6_ASAP7_75t_SL) 32.9, rebuffer3994/Y (BUFx6f_ASAP7_75t_SL) 31.0)
    +71.0 ps  ig_out_ready -> u_ingress.u_queue.entry_q[2][63]$_DFFE_PP_  (13 stages; largest: _35691_/Y (OA211x2_ASAP7_75t_SL) 39.6, _35693_/Y (OR2x6_ASAP7_75t_SL) 32.9, rebuffer6724/Y (BUFx6f_ASAP7_75t_SL) 32.4)
    +71.1 ps  ig_out_ready -> u_ingress.u_queue.entry_q[2][8]$_DFFE_PP_  (13 stages; largest: _35691_/Y (OA211x2_ASAP7_75t_SL) 39.6, _35693_/Y (OR2x6_ASAP7_75t_SL) 32.9, _35718_/Y (OR2x2_ASAP7_75t_L) 32.7)

Partition, hold at FF::

    +16.4 ps  u_node.adj_stage_q[12]$_SDFFE_PP0P_ -> u_node.wdata_q[9]$_DFFE_PP_  (2 stages; largest: u_node.adj_stage_q[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R) 39.9, u_node.wdata_q[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)
    +16.7 ps  u_egress.head_data_q[166]$_DFFE_PP_ -> u_egress.head_data_q[162]$_DFFE_PP_  (2 stages; largest: u_egress.head_data_q[166]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 38.2, u_egress.head_data_q[162]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.2)

Block, setup at SS::

    +66.4 ps  ig_in0_bytes[6] -> u_port0  (3 stages; largest: input6097/Y (BUFx4_ASAP7_75t_R) 40.1, ig_in0_bytes[6] (in) 1.9, u_port0/ig_in_bytes[6] (rbp_port) 0.3)
    +66.6 ps  ig_in2_bytes[4] -> u_port2  (3 stages; largest: input7139/Y (BUFx2_ASAP7_75t_R) 30.2, ig_in2_bytes[4] (in) 2.1, u_port2/ig_in_bytes[4] (rbp_port) 0.3)

Block, hold at FF::

    +19.4 ps  u_counters.count_q[51][2]$_SDFFE_PP0P_ -> u_counters.count_q[51][4]$_SDFFE_PP0P_  (2 stages; largest: u_counters.count_q[51][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) 33.0, u_counters.count_q[51][4]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 0.3)

Flat, setup at SS::

    +66.1 ps  ig_in0_bytes[6] -> u_port0/u_ingress.head_q[22]$_DFFE_PP_  (12 stages; largest: u_port0/_33998_/Y (AO32x1_ASAP7_75t_R) 58.6, u_port0/_33995_/Y (AO21x1_ASAP7_75t_R) 56.0, u_port0/_33994_/Y (OR3x1_ASAP7_75t_L) 52.1)
    +66.8 ps  ig_in0_bytes[6] -> u_port0/u_ingress.head_q[65]$_DFFE_PP_  (14 stages; largest: u_port0/_34058_/Y (OA332x2_ASAP7_75t_SL) 67.7, u_port0/_34061_/Y (AO32x1_ASAP7_75t_L) 43.3, input6097/Y (BUFx4_ASAP7_75t_R) 40.3)

Flat, hold at FF::

    +17.1 ps  u_port2/u_node.adj_stage_q[12]$_SDFFE_PP0P_ -> u_port2/u_node.wdata_q[9]$_DFFE_PP_  (2 stages; largest: u_port2/u_node.adj_stage_q[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R) 40.6, u_port2/u_node.wdata_q[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 0.1)

What limits them: the partition's setup, the ingress queue's ready input into its entries
and the ingress byte inputs into the header register, under the input budgets; the block's
setup and flat setup, the ingress byte inputs through their port buffers into the partitions;
hold at every level, scan-in paths from one flop's QN to the next flop's SI, which repair
holds just above its target.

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
* ``make views`` ran at a later commit than ``make signoff``, as above.
* The TAP group's BUFx8 drives the 15 registers of the planned ECO within the clock-slew
  limit but not all 75 TCK registers, which the plan asked of it (ECO trial).
* The partition's worst drop stays at the port buffers under the data edge, on both rails,
  inside the 5.6 mV share.
