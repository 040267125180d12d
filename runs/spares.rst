Spare cells (revision 1.4)
==========================

Revision 1.4 adds spare-cell groups at both levels (Design plan, ECO provision) in a new stage
after global placement. The first layout with the spares lost setup at every level, and its
spare flops came out of repair with other cells. This record gives the cause and fix of each
loss, in the order the layouts were built. Every layout was built from synthesis in a scratch
checkout at 8 threads or 4, and judged on the flow's final reports, flat timing in the
functional mode and the quick IR analysis of the partition. Figures marked sign-off come from
partial sign-off runs on the same layouts.

First layout
------------

The first layout had 21 groups on a 5 by 5 lattice in the partition, 3.3 um wide, and 12 along
the spine with the TAP group at the top, and no other change of the flow.

::

    route: 34 clock buffers (BUFx12f_ASAP7_75t_L) stood under 61 strap pairs
    worst slack max 51.7     (partition, final; release 1.3: 59.2)
    worst slack max 48.9     (block, final; release 1.3: 62.7)
    func SS 43.5 ps setup    (flat timing; release 1.3: 66.1)

Sign-off read the partition at +56.0 / +16.1 ps (release 1.3: +64.4 / +16.3 ps), with the
ingress data inputs the worst paths. The block and flat timing lost more, on the same inputs:
the block's routed repair kept its input buffers at BUFx4 (40 ps), where release 1.3's had
grown to BUFx6f (16 ps), because that repair keeps every buffer so that it keeps the port
buffers. Flat timing first failed on 2,540 unannotated drivers, the spare gates' outputs,
which have no net. Its check now leaves out outputs without a net and fails on any line of
the annotation report that it cannot read.

The spare check failed on every core spare flop: repair had swapped all 42 from SDFHx1 in LVT
to RVT, and 8 to SDFHx2. A full sign-off of that partition passed every check but the record
(its cell area), equivalence and the RTL check included, so sign-off takes the spare flops.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Partition (ps)
     - Block (ps)
     - Flat (ps)
     - Result
   * - first
     - spares only
     - +51.7 / +16.5
     - +48.9 / +19.6
     - +43.5 / +16.5
     - setup lost, flops re-mastered
   * - dont_touch flops
     - the spare flops dont_touch after stitching, free for the tree builder
     - +26.3 / +10.0 at global route
     -
     -
     - dropped: the repair of the ``scan_en`` and ``clk`` nets stopped at the flops
   * - restored flops
     - each repair stage gives the spare flops back their own cell; 19 groups on a 6 by 4
       lattice
     - stopped at global route
     -
     -
     - 3 gcell edges over (beside the 256x128's corner at the spine edge, and at the foot of
       the channel between the way SRAMs); with the 5 by 5 lattice, 1 edge
   * - narrow groups
     - a group's rows 1.7 um wide in the partition; routed repair aims setup at 60 ps; port
       buffers sized by the routed repair's first round
     - +58.2 / +16.4 (+54.9 in the functional mode)
     - +45.0 / +19.8
     - +44.2 / +16.4
     - global route clean; the block's inputs kept hold buffers from the estimated wires
   * - hold buffers out
     - the routed repair also takes out hold buffers that late paths no longer need (both
       rounds)
     - +53.1 / +16.5
     - +66.3 / +19.8
     - +60.3 / +16.5
     - block won back; in the partition the second round's removal cost 5 ps
   * - adopted
     - removal and port sizing in the first round only; the partition's routed repair aims
       setup at 70 ps
     - +58.0 / +17.1 (+65.1 / +17.1 in the functional mode)
     - +66.3 / +20.1
     - +66.1 / +17.1
     - every figure at release 1.3's or above, within 0.1 ps for flat hold

Two other placements of the groups went to global route and were dropped there: each group's
cells left to the detailed placer among the logic (+7.1 / +9.8 ps at global route) and the
groups kept 16 um off the spine edge (-0.0 / +6.9 ps), each clean of overflow only after
the route afresh, against +45.3 / +12.1 ps for the narrow groups.

The partition's functional-mode slack at a routed setup target of 60, 70 and 80 ps was +54.9,
+65.1 and +56.1 ps (the last with a BIST path worst), so 70 ps was taken. A higher effort of
the routed repair changed nothing. The flow's reports time the scan enable, so the partition's
flow figure stays under its functional one. Flat timing of the adopted layout read 467.6 ps of
insertion and 53.7 ps of skew at SS (release 1.3: 469.9 and 62.0 ps), and the quick IR analysis
of the partition 2.22 mV on VDD and 2.15 mV on VSS.

The whole sign-off of both levels on the layout of this flow is in Release 1.4.
