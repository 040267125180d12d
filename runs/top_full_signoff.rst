Block, whole sign-off
=====================

The whole sign-off of the top (``signoff run signoff/rbp_top.toml -j 8 --record``, with
``patience = 3``) ran on the final layout built from commit d16dbc8, with the partition's
views of its passing run and the testbench of commit 4e935c3. Every check that ended
passed. The four constraint audits ended after 98 minutes; DRC had not ended when the run
was stopped to close the session, so it gave no verdict and wrote no figures.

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

Not ended: drc, and the levels, goals and record checks that follow it.

Notes printed by the run: the top is timed by the partition's Liberty views, not flat (the
project's flat timing covers that); LVS traced the partitions to their pins only;
equivalence compared only with ``scan_en`` at 0; crossings took ``jtag_trst_n`` as listed,
without verifying it; each partition counts with the 31.97 mW of its own run.

Earlier runs
------------

A run on the previous top layout (commit 2a6419e) passed the same checks but power, which
refused the workload because the testbench clocked TCK at 50 MHz during its power-up reset
(fixed in commit 4e935c3), and IR, which then could not run. A separate power and IR run on
that layout failed IR (``top_ir.rst``). That whole run was stopped with DRC and the audits
unfinished, and a run of DRC and the audits alone on the same layout had not ended DRC after
70 minutes either.

The top's DRC needs a run that is left to end, with nothing else on the machine. No check
has failed on it so far.
