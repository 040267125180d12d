Block, whole sign-off
=====================

The whole sign-off of the top (``signoff run signoff/rbp_top.toml -j 8 --record``, with
``patience = 3``) ran on the final layout built from commit d16dbc8, with the partition's
views of its passing run and the testbench of commit 4e935c3. It ended after 110 minutes
with SIGNOFF FAIL on DRC alone; every other check passed, and its figures are in
``runs/signoff.csv``.

::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    9 of 9 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed

    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 32956 of 'Min. spacing between V6 : 45nm' at (206.77, 143.91)
            in rbp_top, ... stock blocks have none (in the grid's via arrays, give
            add_pdn_connect a wider -cut_pitch)
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL rbp_top (not signed off): 28 passed; failed: drc

The deck ran on 314 of the die's 1,568 windows. The first marker lies in the spine, among
the via stacks from the top's rails up to M7, which the grid builds with no cut pitch; the
joint of the partitions' M6 pins to M7 has one of 0.078 um. The next layout gives the stacks
a cut pitch that keeps V6 cuts 45 nm apart, and the top then needs another whole run.
