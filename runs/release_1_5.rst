Release 1.5
===========

Release 1.5 was built from commit f75d589 on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-28. Both levels passed their whole sign-off
under the release bars. Every project check passed on the same layouts, the check of memory
BIST through the TAP with the bench of commit d4c7c53 (below). It differs from
release 1.4 in the RTL of the BIST engine and the BIST control (Design review, rows D7 to
D9), in the constraints, which no longer hold the BIST select registers by case analysis
(row D10), in the testbench, and in the layout flow's spreading rounds, routed hold-buffer
move and the top's last hold target (BIST repairs, in Runs). The outline, pins, bump map and
spare groups are those of release 1.4.

A first run at commit fbb159e stopped at the partition's record check (28 checks passed):
the partition counts 6 exceptions now that the select registers are not held, and
``runs/signoff.csv`` still said 7. The top did not run. Commit f75d589 records the counts
that sign-off measured, and the release ran again from an empty build folder.

Commands and time
-----------------

::

    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8     # at fbb159e, stopped
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8     # at f75d589
    make check-bist-tap ... ir-report, flat-timing flat-timing-bad  # bench of d4c7c53
    make views                                                 # bench of d4c7c53

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis and layout of the partition, its GDS and views
     - about 5 min
     - built; global route 2, 3 and 1 edges over after the first route and two repair
       rounds, 1 after the route afresh, 0 after one spreading round (109 cells); 0 router
       violations after the repair stage; 4 of 24 hold buffers on late paths taken out and 1
       moved onto the loads that need it
   * - sign-off of ``rbp_port`` with ``--release``
     - 33 min (the project's CI ran beside it)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     - about 5 min
     - built; global route 0, 1 and 1 edges over after the first route and two repair rounds, 0 after one spreading round (60 cells); 0 router violations after the repair and hold stages; 0 of 0 hold buffers on late paths taken out
   * - sign-off of ``rbp_top`` with ``--release``
     - 109 min
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts, at f75d589
     - about 4 min
     - floorplan, spares, four-state reset, the bench under the four-state simulator, the
       BIST result crossing, Vt share and scan shift passed with their bad cases; memory
       BIST through the TAP failed (status 000a), and the checks after it did not run
   * - ``make signoff`` in all
     - 2 h 33 min (03:28 to 06:01), status 2
     - both levels SIGNOFF PASS, one project check failed
   * - the rest of the project's checks, with the bench of d4c7c53
     - 35 s, then 216 s for flat timing and its bad cases
     - memory BIST through the TAP, bump sources, the IR report and flat timing passed,
       with their bad cases
   * - ``make views``, with the bench of d4c7c53
     - 1,018 s, status 0
     - every view built and checked: view constraints by mode, timing models within
       1.42 ps of flat timing at SS, RTL and netlist virus activity with their bad cases

The release's final DEFs of both levels equal those of the scratch build from which
``runs/signoff.csv`` was recorded (N4 in BIST repairs).

The BIST-through-the-TAP bench loaded MBIST_START 16 TCK periods after the TAP reset. With
the core side's new 4096-cycle wait after a core reset the core answered that request as
aborted, and the check read 000a where it expects 0002. Commit d4c7c53 starts the run after
128 TCK periods. Its bench file was copied into the release clone, whose build was kept,
and the checks that had not run were run there one by one. No layout, netlist or sign-off
report was rebuilt. ``make views`` had first been started beside the top's sign-off and
stopped because the IR report was not yet written; it ran again after the checks.

Sign-off
--------

::

    SIGNOFF PASS rbp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing under ``not_run``. The record check held
the figures to ``runs/signoff.csv`` (22 of 22 at the top, 21 of 21 in the partition).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +70.6 ps, +17.0 ps (release 1.4: +71.0, +16.4)
     - +73.2 ps, +21.7 ps, partitions by their views (release 1.4: +66.4, +19.4)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.24 mW (SRAMs 13.04 mW, leakage 1.09 mW; release 1.4: 32.39 mW)
     - 269.53 mW (release 1.4: 270.71 mW)
   * - worst static IR drop
     - 2.42 mV VDD and 2.44 mV VSS, at ``clkbuf_leaf_155_clk`` (53.2, 114.2) (share
       5.6 mV; release 1.4: 2.43 and 2.53)
     - 5.92 mV VDD, 7.42 mV VSS (share 11.2 mV; release 1.4: 5.95, 7.45)
   * - clock latency and skew at the level (sign-off)
     - 191.9 ps, 18.5 ps
     - 469.7 ps, 68.1 ps
   * - cell area, sign-off's utilization
     - 4,974 um2, 78.6% with the SRAMs
     - 3,668 um2 of its own cells
   * - logic cells
     - 25,564
     - 13,219, and 217,731 over all levels
   * - DRC, in the windows drawn
     - 0 in 36 of 156 windows
     - 0 in 292 of 1,458 windows
   * - LVS, router
     - clean, 0 violations
     - clean, 0 violations
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 (the survivor is the egress threshold of the
       Testbench's Surviving mutants)
     - 100% lines and branches, 29 of 30: the survivor ends the BIST control's wait after
       a core reset 16 cycles early; commit 08545b6 adds ``bist_wait``, and sign-off's
       mutant check of a scratch checkout at that commit caught all 30

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, both levels
     - pass: partition 54.0% outside the SRAMs with the spares (74.1% with the SRAMs),
       chains of 751 to 752 flops; block spine 19.97 um, channels 9.94 um, 2.000:1, chains
       of 728 to 729; both bad partitions fail
   * - spares, both levels
     - pass: partition 19 groups, 342 cells, farthest of 34,576 cells 26.62 um from a group;
       top 12 groups and the TAP group, 238 cells, farthest of 16,281 spine cells 37.10 um;
       the bad cases fail
   * - four-state reset
     - pass: 44 control outputs known for 320 cycles after reset
   * - testbench under the four-state simulator
     - pass: 12 runs at each level; the bench with unknown lone beats fails the ingress run
   * - BIST result crossing
     - pass at 25, 10 and 1 MHz (1,857.7 ns from the load to the end of the wait at
       1 MHz); the 128-cycle wait fails at 10 and 1 MHz
   * - Vt share
     - pass: SLVT 6.79% of the partition's logic cells, 11.67% of the top's (7.05% and 9.77%
       of all cells); release 1.4: 3.97% and 11.41%
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 68 chains of 728 to 752 flops
   * - memory BIST through the TAP (bench of d4c7c53)
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.34 and 9.86 mV at the virus, 10.42 and 12.32 mV at 1.25 times its
       power, against 21 mV (release 1.4: 10.48 and 12.47 mV)
   * - flat timing, every mode and corner
     - pass: setup +71.5 ps at SS, hold +17.3 ps at FF; paths from the 17 BIST select
       registers +135.8 ps setup at SS and +26.3 ps hold at FF; insertion 475.0 ps and skew
       66.5 ps at SS (372.3 and 52.5 ps at TT, 317.2 and 45.5 ps at FF); the four bad cases
       fail

Before and after
----------------

Every timing figure is at release 1.4's or above except the partition's setup, 0.4 ps under,
and flat timing's insertion delay and skew, which are within their limits (BIST repairs, in
Runs). The partition's SLVT share rose from 3.97% to 6.79%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition setup / hold (ps)
     - +71.0 / +16.4
     - +70.6 / +17.0
   * - top setup / hold (ps)
     - +66.4 / +19.4
     - +73.2 / +21.7
   * - flat setup / hold (ps)
     - +66.1 / +17.1
     - +71.5 / +17.3
   * - flat insertion / skew at SS (ps)
     - 467.6 / 53.7
     - 475.0 / 66.5
   * - partition / block power (mW)
     - 32.39 / 270.71
     - 32.24 / 269.53
   * - partition drop VDD / VSS (mV)
     - 2.43 / 2.53
     - 2.42 / 2.44
   * - top drop VDD / VSS (mV)
     - 5.95 / 7.45
     - 5.92 / 7.42
   * - block drop at 1.25 times the virus, VDD / VSS (mV)
     - 10.48 / 12.47
     - 10.42 / 12.32
