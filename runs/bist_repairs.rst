BIST repairs and the BIST select paths
======================================

Three faults of the BIST engine and the BIST control were mended in the RTL (Design
review, rows D7 to D9), and the constraints stopped holding the BIST select registers by
case analysis (row D10), so that the paths they launch are timed at the core clock. Both
levels were laid out again. This record covers the layouts from the change to the one
adopted for release 1.5. Every layout was built from scratch at 8 threads, and each
candidate was judged by sign-off's slack check (``signoff run --only slack``) at both
levels and by ``make flat-timing``.

Constraints on the layouts of release 1.4
-----------------------------------------

The release 1.4 layouts were built again from commit 2dc92d3. Sign-off's slack check read
+71.0 / +16.45 ps on the partition, as in the release, so the flow repeats exactly. With the
new ``func`` constraints on that layout, the partition's worst setup at SS stayed at the
same path, and the newly timed paths met with room:

::

    worst setup 68.69 hold 41.48              (flow parasitics, SS, func)
    u_mbist.select_q  -> u_prune3.bypass_q[52]/D     setup +120.5 ps
    u_mbist.owned_q   -> ig_in_ready (output)        setup +175.9 ps
    u_mbist.select_q  -> u_mbist.data_q/SI           hold  +104.7 ps

Layouts
-------

The first layout with the mends (N1) stopped before detailed routing. The partition's
global route left one horizontal edge at x = 79.2 um, y = 94.6 um one track over the
adjusted capacity after the route afresh, with free tracks, so the overflow is local. The
flow now spreads the cells within reach of an edge that stays over and routes again
(commit 01789de). One round spread 109 cells and left no edge over.

N1 then missed three of release 1.4's figures. The partition's worst setup paths ran from
the ingress inputs through hold buffers on shared nets (``hold8549`` after the
``ig_out_ready`` port buffer lay on some 200 of the 250 paths under 75 ps in the flow's
view). The top's worst hold was the counters' scan hops behind a last hold repair aimed at
17 ps, and flat hold was the partition's scan hop ``head_data_q[242]`` to
``head_data_q[259]``.

N2 added a move of such a trunk hold buffer onto the loads that need it, in the routed
repair's first round (commit 836532b), and aimed the partition's last hold repair at 19 ps.
Hold rose, but setup fell, since the ingress input paths share their hold buffers with the
late paths. Its top overflowed one vertical edge in the spine (a clock net through a gcell
of three tracks) after three rounds that padded the same 42 cells by the same two sites.
With each round twice and three times as wide (N3, commit 090e748) the third round left no
edge over. N4 kept the buffer move, took the partition's hold target back to 17 ps and
aimed the top's last hold repair at 20 ps. It was adopted.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Top setup / hold (ps)
     - Flat setup / hold (ps)
     - Edges over before detailed routing
   * - release 1.4, built again
     - +71.0 / +16.45
     - +66.4 / +19.4 (release)
     - +66.1 / +17.1 (release)
     - 0 and 0
   * - N1: mends, constraints, spreading
     - +69.2 / +16.47
     - +68.2 / +18.9
     - +70.7 / +16.9
     - 0 (one round) and 0
   * - N2 and N3: buffer move, partition hold 19 ps, wider rounds
     - +67.1 / +17.84
     - +71.4 / +21.9
     - not run
     - 0 and 1, then 0 after the third wider round
   * - N4: buffer move, partition hold 17 ps, top hold 20 ps (adopted)
     - +70.56 / +16.98
     - +73.2 / +21.7
     - +71.5 / +17.3
     - 0 and 0 (one round)

Setup is at SS and hold at FF, in every mode, by sign-off's own extraction; flat timing
reads the flow's parasitics. On N4 the paths from the 17 BIST select registers (the run
register and each partition's ownership and select registers) read +135.8 ps setup at SS
and +26.3 ps hold at FF in ``func`` in flat timing, and sign-off's timing tables list
the paths from ``u_mbist.select_q`` at +147.8 ps.

What stayed short
-----------------

The partition's setup was 0.4 ps under release 1.4's +71.0 ps. Its worst paths ran from
``ig_in_bytes`` and ``ig_in_valid`` through hold buffers at the registers' data pins, which
the input's hold budget (20 ps before the clock) needs, so each ps of hold margin on those
paths cost about a ps of setup. Flat timing's clock insertion and skew at SS read 475.0 and
66.5 ps against 467.6 and 53.7 ps in release 1.4, within the 595 and 100 ps limits. Both
were won back for release 1.6 (``column_balance.rst``).
