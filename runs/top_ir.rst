Block IR drop at the power virus
================================

The top's first IR run (``signoff run signoff/rbp_top.toml --only bench,power,ir``, on
the previous top layout, of commit 2a6419e, with the testbench's power-up TCK slowed to 25 MHz) fed each
rail at its bumps, each taken as a 16 um pad on its rail's M9 strap. The block drew
268 mW at the virus, each partition counted at the 31.97 mW of its own run. The top's
share is 1.6% (11.2 mV)::

    fail drop/VDD: 13.817 % (at most 1.6), 96.7 mV at output13142 (206.415, 0.27)
    fail drop/VSS: 7.6737 % (at most 1.6), 53.7 mV at input2581 (204.525, 278.64)

As in the partition, the worst nodes lay on the rows under the block's north and south
data pins, whose rails the grid's via stacks could not reach. Away from those rows the
worst nodes were the partitions' supply pins, 13.6 mV on VDD at ``u_port3`` and 14.9 mV
on VSS at ``u_port6``, with the north margin's rows at 13.4 mV. M9 has 0.4 ohm a square in
sign-off, so a 1.6 um strap between bumps 50 um apart was the main resistance.

Two changes were made:

* The block's core stops two rows short of its north and south edges.
* The M8 and M9 straps are 2.0 um wide every 12.5 um (the grid builder's widest), in
  place of 1.6 um every 25 um. Each bump's feed points lie on the part of its rail's
  strap under the pad.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD (mV)
     - VSS (mV)
     - Worst node
   * - first run
     - 96.7
     - 53.7
     - edge rows
   * - the same run, edge rows left out of the count
     - 13.6
     - 14.9
     - partitions' supply pins
   * - edge rows cut, M8 and M9 widened and doubled
     - 7.98 (1.14%)
     - 10.4 (1.48%)
     - ``u_port3`` for VDD, ``u_port2`` for VSS

The second row was read from the first run's node voltages. The last row is from the
block's whole sign-off (``top_full_signoff.rst``). With the partition's own drop (1.60 and
1.78 mV), the block's worst is 9.6 mV on VDD and 12.2 mV on VSS at the virus, 12.0 and
15.2 mV at 1.25 times its power, against 21 mV. The top still routes with no violations,
at setup +39.0 ps and hold +14.8 ps by the flow's last report. SRAM power rests on the
typical-only views, so these drops are estimates.

``make ir-report`` was last run on the partition's and the top's whole runs of the final
layouts (``top_full_signoff.rst``; the top at 269.21 mW, with the grid's via stacks at a
78 nm cut pitch), after an earlier report on a power and IR run of the top alone had read
the same drops within 0.05 mV::

    ir report: rbp_port VDD: 1.60 mV at clkbuf_leaf_5_clk (126.31, 75.33), share 5.60 mV, pass
    ir report: rbp_port VSS: 1.78 mV at clkbuf_leaf_5_clk (126.31, 75.06), share 5.60 mV, pass
    ir report: rbp_top VDD: 8.00 mV at u_port3 (513.39, 219.64), share 11.20 mV, pass
    ir report: rbp_top VSS: 10.42 mV at u_port2 (375.24, 217.28), share 11.20 mV, pass
    ir report: block VDD: 9.60 mV at the virus, 12.00 mV at 1.25 times its power, against 21.0 mV (pass)
    ir report: block VSS: 12.20 mV at the virus, 15.25 mV at 1.25 times its power, against 21.0 mV (pass)
    ir report: PASS

New outline and centred bumps
-----------------------------

On the 539.136 x 269.568 um outline of the 54% partition the bump pattern is centred, so
VDD has 66 bumps from 19.6 um of the west edge and 9.8 um of the south, and VSS 50 bumps
inset 44.6 um and 34.8 um (Design plan, Power). A sheet model of the review put the inset
rail near 21 mV along the west and east edges with the first pass's M8 and M9, and the same
269 mW over a 7% smaller block uses up the top's 11.2 mV. Two changes were made before the
top was routed:

* The M8 and M9 straps run every 8 um instead of 12.5 um, at the grid builder's widest of
  2.0 um, which raises their conductance about 1.56 times. A width of 3.5 um at 12.5 um
  was refused (PDN-0107, 2.0 um at most).
* In the bands between each edge and the outermost VSS bumps, a 1.0 um VSS strap runs
  beside each M8 and M9 pair: five M9 straps in the west band, six in the east and four
  M8 straps in each of the south and north bands.

The flow's quick analysis (``make ir-map-top-placed`` and ``ir-map-top-routed``, OpenROAD,
a uniform activity scaled to 269 mW and each partition drawing 32 mW at its pins, bumps as
16 um pads) then read the following. On the first pass's signed-off top the same analysis
read 7.44 and 10.24 mV against sign-off's 8.00 and 10.42 mV.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD (mV)
     - VSS (mV)
     - Worst node
   * - first pass top, signed off (for comparison)
     - 7.44
     - 10.24
     - ``u_port3``, ``u_port2``
   * - new outline, placed, before routing
     - 5.78
     - 7.12
     - partitions' supply pins
   * - new outline, routed (final layout)
     - 5.79
     - 7.11
     - ``u_port2`` (365.2, 212.1), ``u_port3`` (496.7, 210.8)
   * - new outline, final layout, whole sign-off
     - 5.94 (0.85%)
     - 7.43 (1.06%)
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.7, 58.8)
   * - revision 1.1, routed (flow's analysis, release 1.1 build)
     - 5.78
     - 7.11
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)
   * - revision 1.1, release 1.1 whole sign-off
     - 5.92 (0.85%)
     - 7.41 (1.06%)
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)
   * - revision 1.2, routed (flow's analysis, release 1.2 build)
     - 5.78
     - 7.12
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)
   * - revision 1.2, release 1.2 whole sign-off
     - 5.93 (0.85%)
     - 7.43 (1.06%)
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)
   * - revision 1.3, routed (flow's analysis, release 1.3 build)
     - 5.78
     - 7.12
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)
   * - revision 1.3, release 1.3 whole sign-off
     - 5.95 (0.85%)
     - 7.45 (1.06%)
     - ``u_port2`` (365.2, 212.1), ``u_port7`` (496.8, 58.7)

The drop maps of the routed top are ``doc/images/rbp_top_drop_vdd_flow.png`` and
``rbp_top_drop_vss_flow.png`` from the flow's analysis, and ``rbp_top_drop_vdd.png`` and
``rbp_top_drop_vss.png`` from the whole sign-off's node voltages (each partition shows as
the one node of its pins), drawn again from the release 1.3 build. Sign-off read 2 to 5%
above the flow's analysis. In release 1.3, with the
partition's 2.58 and 2.74 mV, the block reads 8.53 and 10.19 mV at the virus, and 10.66 and
12.74 mV at 1.25 times its power, against 21 mV (``make ir-report``; the first signed-off
layout of this outline read 8.36 and 9.58 mV, and 10.45 and 11.98 mV). The top's
own cells show no spot above about 5 mV in the flow's analysis. In release 1.3's sign-off the
top's own worst cell on VSS is a clock trunk buffer at the west edge (``clk_trunk_115970``,
6.88 mV at (5.6, 69.1) um; 6.89 mV in the first sign-off of this outline), 45 um from the
nearest VSS bumps, inside the share. No cluster of clock
buffers near the root stood out, and no local fix was made at the top. A power and IR run of the top alone on an earlier routed layout of this outline read
only 3.05 and 3.08 mV, because the partitions' current was left out (11.5 mW) while no
partition run of the same layout existed.
