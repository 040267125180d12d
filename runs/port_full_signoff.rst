Partition, whole sign-off
=========================

The whole sign-off of the routed partition (``signoff run signoff/rbp_port.toml -j 8
--record``) ended with SIGNOFF PASS. It ran on the checkout of commit e47b097, whose
partition layout is the one first built from commit 2a6419e (the routed DEF has the same
SHA-256, 3e95420b...), with its GDS merged again without timestamps (commit a41bc7f, GDS
SHA-256 23e64a2a...), in 34 minutes. Its figures are in ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        54 of 54 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS rbp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +56.8 ps
   * - hold slack, FF
     - +7.1 ps
   * - clock latency and skew, SS
     - 201 ps and 24 ps
   * - power at the virus
     - 32.0 mW
   * - worst IR drop
     - 1.60 mV on VDD, 1.78 mV on VSS (0.25%)
   * - cells and registers
     - 25,957 and 5,975
   * - router and deck violations
     - 0 and 0
   * - coverage, mutants
     - 100% of lines and branches, 28 of 30 mutants caught

Notes printed by the run: asap7 has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins with the SRAMs taken as their LEF pins; equivalence compared only with
``scan_en`` at 0, without the scan outputs; DRC ran on 36 of the die's 169 windows, and
markers in rules that stock blocks break too were not judged; SRAM power and the paths
through the SRAMs rest on typical-only views and are estimates.

Earlier runs
------------

The same layout passed its whole sign-off once before, with the testbench and SRAM models
of commit cb13081 (37 minutes, the same slack, 32.0 mW). That run judged a GDS written with
timestamps, so that every merge gave other bytes; the top's levels check holds the top to a
partition run on the same GDS, and the run above was made for the reproducible GDS.

The first whole run, on the layout of commit f20e0c1, was stopped by the end of the
session. Structure then failed on four reserved descriptor outputs and 262 unread payload
bits, which are now listed under ``[[allow]]`` with their reasons. The next whole run, on
the layout of commit 4da4ec2, passed every check but IR (see ``port_ir.rst``) and gate
simulation, whose faulted BIST run read a pass because the SRAM models did not recognise
the flattened instance names (fixed in commit cb13081).

After this run, commit daca788 added short egress frames to the egress run and clamped
egress counts in the model. The bench and mutant checks were run again on that commit
alone (``--only bench,mutants``) and passed, with the same two survivors.
