Block, whole sign-off
=====================

The whole sign-off of the top (``signoff run signoff/rbp_top.toml -j 8 --record``, with
``patience = 3``) ended with SIGNOFF PASS. It ran on the checkout of commit e47b097: the
top's layout built with the grid's via stacks onto M7 at a 78 nm cut pitch (commit d647858),
and the partition's views and GDS of the partition's passing run on the same checkout
(``port_full_signoff.rst``). It took 97 minutes, DRC most of them. Its figures are in
``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  macros       7 of 7 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS rbp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +45.8 ps (the partitions timed by their Liberty views)
   * - hold slack, FF
     - +12.0 ps
   * - clock latency and skew of the top's own registers, SS
     - 460 ps and 58 ps
   * - power at the virus
     - 269.2 mW, each partition counted with the 32.04 mW of its own run
   * - worst IR drop
     - 8.00 mV on VDD, 10.42 mV on VSS (1.49%, share 1.6%)
   * - router and deck violations
     - 0 and 0
   * - LVS
     - 0 shorts, 0 of 50,255 nets open

Notes printed by the run: the deck ran on 314 of the die's 1,568 windows, and 303,735
markers in 17 rules that stock blocks break too were not judged; asap7 has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins, and the partitions were not
checked inside (their own run did); equivalence compared only with ``scan_en`` at 0; the
top's slack times the partitions by their views, not flat (``make flat-timing`` does).

Earlier runs
------------

The first whole run, on the layout built from commit d16dbc8, ended after 110 minutes
with SIGNOFF FAIL on DRC alone: 32,956 markers of V6.S.1-2-3 (V6 cuts under 45 nm apart),
the first at (206.77, 143.91) in the spine, among the via stacks from the top's rails up
to M7, which the grid built with no cut pitch (V6 cuts 34 nm apart). Commit d647858 gave
those stacks a cut pitch of 0.078 um, as the joints of M7 to the partitions' M6 pins had.

The second, on commit de49b02 with that fix, passed DRC and every other check but levels:
the partition's GDS had been merged again (commit a41bc7f writes it without timestamps),
so no partition run had judged those bytes, and the power check counted the top's own
12.86 mW alone. The partition's whole sign-off was run again on the new GDS, and then this
run.
