Release 1.0
===========

Release 1.0 was built from commit 5b774fc on a fresh clone of the repository, with
``build`` a link to an empty folder, on 2026-12-26. Both levels passed their whole
sign-off under the release bars, every project check passed on the same layouts, and
``make views`` built and checked every hand-off view.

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
     - about 2 min
     - built
   * - sign-off of ``rbp_port`` with ``--release``
     - 27 min (1,593 s)
     - SIGNOFF PASS, 29 passed
   * - synthesis and layout of the top, its GDS
     - about 3 min
     - built
   * - sign-off of ``rbp_top`` with ``--release``
     - 99 min (5,948 s, DRC the longest)
     - SIGNOFF PASS, 30 passed
   * - the project's checks on the final layouts
     - 8 min
     - all passed, each bad case failed as it must
   * - ``make signoff`` in all
     - 8,377 s (2 h 20 min), status 0
     -
   * - ``make views``
     - 134 s, status 0
     - every view built and checked

Sign-off
--------

::

    SIGNOFF PASS rbp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing under ``not_run``. The pending list is
empty, so the release bars found nothing open. Antenna is not applicable because the kit
has no antenna rules, and no frozen database, rebuilt view or project fault is
configured. The top's levels check read the partition's passing run of the same GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbp_port``
     - ``rbp_top``
   * - setup slack at SS, hold slack at FF
     - +49.1 ps, +12.6 ps
     - +36.8 ps, +14.7 ps (partitions by their views)
   * - power at the virus (4848.0 to 5609.1 ns, TT)
     - 32.32 mW (SRAMs 13.04 mW)
     - 270.25 mW (each partition 32.32 mW)
   * - worst static IR drop
     - 2.43 mV VDD, 2.15 mV VSS (share 5.6 mV)
     - 5.94 mV VDD, 7.43 mV VSS (share 11.2 mV)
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
     - 100% lines and branches, 29 of 30
     - 100% lines and branches, 30 of 30

Every figure equals that of the whole runs on the layouts built from commit 8b2e5e5
(``port_full_signoff.rst``, ``top_full_signoff.rst``), and the record check held them to
``runs/signoff.csv``. The committed layout pictures, drawn again from the release build,
came out byte for byte the same.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, both levels
     - pass: partition 53.7% outside the SRAMs (74.0% with them), chains of 746 to 747
       flops; block chains of 721 to 722; both bad partitions fail
   * - four-state reset
     - pass: 44 control outputs known for 320 cycles after reset
   * - testbench under the four-state simulator
     - pass: 12 runs at each level; the bench with unknown lone beats fails the ingress run
   * - Vt share
     - pass: SLVT 5.32% of the partition's logic cells, 11.66% of the top's (5.91% and
       3.53% of all cells)
   * - scan shift through all 68 chains, every SRAM clocked in each shift cycle
     - pass: 64 chains of 746 to 747 flops, 4 of 721 to 722
   * - memory BIST through the TAP
     - pass: status 0002 with good SRAMs, 0086 with ``u_port3.u_way1`` faulted
   * - bump sources, IR report
     - pass: block 8.36 and 9.58 mV at the virus, 10.45 and 11.98 mV at 1.25 times its
       power, against 21 mV
   * - flat timing, every mode and corner
     - pass: setup +36.7 ps at SS, hold +12.5 ps at FF, insertion 466.5 ps and skew
       57.2 ps at SS (311.3 ps and 41.2 ps at FF)

Views
-----

``make views`` wrote the files that the Integration notes list under Hand-off views into
``build/views`` and checked them:

::

    virus check: duration 761.100 ns against the window's 761.100 ns
    virus check: clk toggles 1616 times, 1617.6 expected at 0.941 ns
    virus check: PASS
    func  checked      37.507     35.182      1  PASS
    shift checked     746.563     35.182      1  PASS
    bist  checked      37.507     35.182      1  PASS
    SS     5802 values of 2901 ports, largest difference 4.25 ps at eg_in0_data[181] setup  PASS
    TT     5802 values of 2901 ports, largest difference -4.26 ps at eg_in0_data[181] hold  PASS
    FF     5802 values of 2901 ports, largest difference 3.96 ps at eg_in0_data[181] setup  PASS

The timing-model check compares the block's Liberty arcs with flat timing of the final
netlists and parasitics for every port, at each corner, with a tolerance of 5 ps. The
standalone constraints of each mode give the same slacks read alone as the project's
constraints did. The one unconstrained endpoint that the timing session reports in every
mode is the first stage of the reset synchronizer (``u_rst_sync.stage1_q``), whose path from
``rst_n`` is bounded by ``set_max_delay`` alone, as sign-off's constrained check accepts.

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
* The global route of each level still ends with gcell edges one track over the adjusted
  capacity (6 in the partition, 13 in the block) before a detailed route with no
  violation. Sign-off does not judge it, and it is listed (``groute_overflow.rst``).
* The virus activity file names the RTL hierarchy, so a power tool that reads it onto the
  final netlists finds the ports and registers but few combinational nets.
