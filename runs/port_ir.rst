Partition IR drop at the power virus
====================================

The first whole sign-off of the partition with its power window set (the virus, 4808.4
to 5569.6 ns of the workload run, 31.9 mW) failed IR on both rails, against the
partition's share of 0.8% (5.6 mV)::

    fail drop/VDD: 25.274 % (at most 0.8), 177 mV at input4318 (62.883, 123.39)
    fail drop/VSS: 12.498 % (at most 0.8), 87.5 mV at hold8299 (64.989, 123.66)

All 1,236 nodes over 5.6 mV but nine lay on the rails at 123.39 and 123.66 um, the two
rows under the 0.4 um data-edge pins. The grid had dropped nearly every via stack onto
those rails, since the stacks would touch the pins: two vias from M2 to M3 on each,
against 24 on every other rail. Those rows were fed along their rails from the far ends.

With those rows left out, the worst node was still 6.1 mV on VDD, on a BUFx12f clock
buffer (``clkbuf_3_4__f_clk``) at the east end of a row that stops at the halo of the
pruning bank 0 column. The drop climbed from 1.6 mV at the last M5 strap (x = 92.99 um)
to 6.1 mV over the 4.6 um of M1 and M2 rail beyond it.

Two changes were made to the floorplan and the grid:

* The core stops two rows (0.54 um) short of the data edge.
* The M5 straps run at a 2.7 um pitch instead of 5.4 um, so that a rail ends at most
  about 2.7 um beyond a via stack.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD (mV)
     - VSS (mV)
     - Worst node
   * - first whole run
     - 177
     - 87.5
     - top rows, under the data-edge pins
   * - the same run, top rows left out of the count
     - 6.14
     - 5.08
     - ``clkbuf_3_4__f_clk`` (96.93, 34.29)
   * - rows cut and M5 at 2.7 um
     - 1.60 (0.23%)
     - 1.78 (0.25%)
     - ``clkbuf_leaf_5_clk`` (126.31, 75.06) for VSS

The second row was read from the first run's node voltages, not from a run of its own.
The fix cost nothing in timing: the routed partition's flow report went from setup
+40.4 ps and hold +9.0 ps to +45.5 ps and +7.2 ps, with no router violations, and
sign-off's slack check passed. SRAM power here is only what the typical-only Liberty
views and the configuration's added read power give, so both drops are estimates.
