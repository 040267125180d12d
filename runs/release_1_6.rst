Release 1.6
===========

Release 1.6 wins back the two timing figures that release 1.5 left under release 1.4's:
the partition's setup slack and flat timing's clock insertion and skew (Partition trims and
balanced column trees, ``column_balance.rst``). RTL, constraints, testbench, outline, pins,
bump map and spare groups are those of release 1.5.

Run
---

Fresh clone of commit 62f86d8 with an empty build folder, ``make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` (status 0, 9,293 s, ended 12:55:36 UTC), then
``make views`` on the same build (status 0, 1,433 s). The release's final DEFs of both
levels equal the scratch layouts from which ``runs/signoff.csv`` was recorded (``cmp``).

* ``rbp_port``: SIGNOFF PASS, 29 passed; setup +71.72 ps at SS, hold +16.98 ps at FF;
  power 32.244 mW; worst static drop 2.44 mV (sign-off's IR check).
* ``rbp_top``: SIGNOFF PASS, 30 passed; setup +69.22 ps, hold +21.81 ps, partitions timed
  by their views; power 269.6 mW; worst static drop 7.42 mV; logic cells 13,225 after
  synthesis.
* Project checks, all passing, each bad case failing: floorplan, spares, four-state reset,
  the testbench under the four-state simulator (12 runs at each level), BIST result crossing,
  Vt share (SLVT 6.80% of the partition's logic cells, 12.31% of the top's), scan shift
  through all 68 chains (728 to 752 flops), memory BIST through the TAP (0002, and 0086
  with ``u_port3.u_way1`` faulted), bump sources, IR report (block 8.34 / 9.86 mV at the
  virus, 10.42 / 12.32 mV at 1.25 times its power, against 21 mV), flat timing.

Flat timing (``build/flat_timing/summary.txt``), the same in every mode:

::

    corner  setup_ps hold_ps insertion_ps skew_ps
    SS         72.2    42.0        461.5    23.7
    TT        173.3    27.7        362.5    20.8
    FF        223.2    17.3        310.3    21.2

Paths from the 17 BIST select registers: +133.8 ps setup at SS, +26.3 ps hold at FF
(release 1.5: +135.8 and +26.3).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - partition setup / hold (ps)
     - +71.0 / +16.4
     - +70.6 / +17.0
     - +71.7 / +17.0
   * - top setup / hold (ps)
     - +66.4 / +19.4
     - +73.2 / +21.7
     - +69.2 / +21.8
   * - flat setup / hold (ps)
     - +66.1 / +17.1
     - +71.5 / +17.3
     - +72.2 / +17.3
   * - flat insertion / skew at SS (ps)
     - 467.6 / 53.7
     - 475.0 / 66.5
     - 461.5 / 23.7
   * - flat insertion / skew at TT and FF (ps)
     - 368.4 / 44.9, 315.8 / 41.7
     - 372.3 / 52.5, 317.2 / 45.5
     - 362.5 / 20.8, 310.3 / 21.2
   * - block power (mW)
     - 270.71
     - 269.53
     - 269.60

Every timing figure is at release 1.4's or above. Against release 1.5, the top's setup is
4.0 ps lower (+69.2 against +73.2 ps) and the BIST select paths' setup 2.0 ps lower, both
above release 1.4's and every limit.

ECO trial
---------

``make eco-trial`` (as in ``eco_trial.rst``, 4 threads) ran on a scratch build whose final
DEFs equal the release's: both levels' rounds routed with 0 violations, sign-off's frozen
check passed on each trial and failed on each copy with one spare moved by a site (
``cells_moved 1`` at both levels); the TAP group's BUFx8 drove the 15 falling-edge registers at 34.7 ps
of slew at the slow corner.
