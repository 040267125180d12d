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
