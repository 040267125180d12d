Runs
====

Each row is one run that decided something. The record beside it gives the cause, the
fix and the figures before and after. Slack is at the SS corner in ps, with 5% derates
and the specification's uncertainty; hold is at the FF corner. Area is the design area
in um2 as the tools report it, with the partition's 6,320 um2 of SRAM included, as in
the synthesis figure. Overflow counts gcell edges over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - option limit sweep
     - rbp_port
     - synthesis
     - -106 (ideal)
     - 
     - 
     - 
     - 
     - 9,849
     - option_limit.rst
   * - partition clock tree
     - rbp_port
     - clock tree and repair
     - -4.1, then +24.1
     - -4.2, then 0
     - +10.5
     -
     -
     - 11,083
     - port_clock_tree.rst
   * - partition route, stock adjustment
     - rbp_port
     - global route (trial)
     -
     -
     -
     - 419 tracks (390 edges)
     -
     -
     - port_route.rst
   * - partition route, first
     - rbp_port
     - detailed route
     - -23.0 (global route)
     - -23.0
     - +11.8
     - 5 edges
     - 3
     -
     - port_route.rst
   * - partition sign-off, first
     - rbp_port
     - final, sign-off
     - +28.5
     - 0
     - +7.8
     - 5 edges, raw tracks free
     - 0
     - 11,206
     - port_signoff.rst
   * - partition sign-off, port buffers
     - rbp_port
     - final, sign-off
     - +39.5
     - 0
     - +10.8
     - 3 edges, raw tracks free
     - 0
     - 11,213
     - port_signoff.rst
   * - block trunk, first
     - rbp_top
     - clock tree
     - -396.2
     - -114,225
     -
     -
     -
     -
     - top_clock_route.rst
   * - block route, whole-layer abstract
     - rbp_top
     - detailed route
     - -370.9 (global route)
     - -51,028
     - +10.8
     - 15 edges, raw tracks free
     - 16,059
     -
     - top_clock_route.rst
   * - block route, grown abstract
     - rbp_top
     - final, sign-off
     - -57.6
     - -2,068
     - +11.6
     - 12 edges, raw tracks free
     - 241
     - 129,892
     - top_clock_route.rst
   * - block, register chains and repair on the routed design
     - rbp_top
     - final, sign-off
     - -16.2
     - -16
     - +13.3
     - 14 edges, raw tracks free
     - 245
     - 129,589
     - top_clock_route.rst
   * - partition, final build
     - rbp_port
     - final, sign-off
     - +46.4
     - 0
     - +11.9
     - 5 edges, raw tracks free
     - 0
     - 11,173
     - port_signoff.rst
   * - block, scan_en bounded in the flow constraints
     - rbp_top
     - final, sign-off
     - +33.6
     - 0
     - +12.1
     - 11 edges, raw tracks free
     - 250
     - 129,700
     - top_clock_route.rst
   * - block, port buffers restored on the routed design
     - rbp_top
     - final, sign-off
     - +17.5
     - 0
     - +12.1
     - 11 edges, raw tracks free
     - 250
     - 129,703
     - top_clock_route.rst
   * - partition, first whole sign-off
     - rbp_port
     - whole sign-off, partly ended
     - +46.4
     - 0
     - +11.9
     -
     -
     - 11,173
     - port_full_signoff.rst
   * - block, partition M6 kept off its pin edges
     - rbp_top
     - final (flow report)
     - +20.4
     - 0
     - +12.0
     -
     - 0
     -
     - top_edge_route.rst
   * - partition, first IR at the virus
     - rbp_port
     - whole sign-off
     - +45.0
     - 0
     - +11.0
     -
     - 0
     - 11,083
     - port_ir.rst
   * - partition, rows cut and M5 straps at 2.7 um
     - rbp_port
     - whole sign-off
     - +56.8
     - 0
     - +7.1
     -
     - 0
     - 11,127
     - port_full_signoff.rst
   * - block, first IR at the bumps
     - rbp_top
     - power and IR alone
     -
     -
     -
     -
     - 0
     -
     - top_ir.rst
   * - block, edge rows cut and M8 and M9 widened, whole sign-off
     - rbp_top
     - whole sign-off, failed on V6 spacing in the grid
     - +39.0 (flow)
     - 0
     - +14.8 (flow)
     -
     - 32,956 (deck)
     -
     - top_full_signoff.rst
   * - block, grid via stacks at a 78 nm cut pitch, whole sign-off
     - rbp_top
     - whole sign-off, failed on levels (partition GDS merged again)
     - +45.8
     - 0
     - +12.0
     -
     - 0
     -
     - top_full_signoff.rst
   * - partition, GDS without timestamps, whole sign-off
     - rbp_port
     - whole sign-off, passed
     - +56.8
     - 0
     - +7.1
     -
     - 0
     - 11,127
     - port_full_signoff.rst
   * - block, the same layout with the partition's new run, whole sign-off
     - rbp_top
     - whole sign-off, passed
     - +45.8
     - 0
     - +12.0
     -
     - 0
     -
     - top_full_signoff.rst
   * - partition, 54% outline, regular 5.4 um grid
     - rbp_port
     - final (flow report), power and IR alone
     - +30.5 (flow)
     - 0
     - +13.5 (flow)
     - 5 edges
     - 0 (router)
     -
     - outline_54.rst, port_ir.rst
   * - block, 54% outline, centred bumps, M8 and M9 every 8 um
     - rbp_top
     - final (flow report)
     - +26.1 (flow)
     - 0
     - +11.8 (flow)
     - 3 edges
     - 0 (router)
     -
     - outline_54.rst, top_ir.rst
   * - partition, M5 pairs at row ends
     - rbp_port
     - final (flow report), power and IR alone
     - +35.1 (flow)
     - 0
     - +11.1 (flow)
     - 9 edges
     - 0 (router)
     -
     - port_ir.rst
   * - block, power and IR alone without the partitions' runs
     - rbp_top
     - power and IR alone
     - +30.2 (flow)
     - 0
     - +12.6 (flow)
     -
     - 0 (router)
     -
     - top_ir.rst
   * - partition, M6 straps moved under the data-edge rows
     - rbp_port
     - final (flow report), power and IR alone
     - +27.9 (flow)
     - 0
     - +13.1 (flow)
     - 7 edges
     - 0 (router)
     -
     - port_ir.rst
   * - partition, repair aiming 30 ps over the target
     - rbp_port
     - final (flow report)
     - +44.3 (flow)
     - 0
     - +12.5 (flow)
     - 6 edges
     - 0 (router)
     -
     - port_ir.rst
   * - partition, 54% outline, whole sign-off
     - rbp_port
     - whole sign-off, passed (after one run that failed only its record check)
     - +49.1
     - 0
     - +12.6
     - 6 edges
     - 0
     - 14,524 (die)
     - port_full_signoff.rst, closure_54.rst
   * - block, 54% outline, whole sign-off
     - rbp_top
     - whole sign-off, passed
     - +36.8
     - 0
     - +14.7
     - 13 edges
     - 0
     - 145,334 (die)
     - top_full_signoff.rst, closure_54.rst
   * - first global route of both levels, more rounds and smaller reserves
     - rbp_port, rbp_top
     - global route
     -
     -
     -
     - 6 and 17 edges, unchanged by more rounds
     -
     -
     - groute_overflow.rst
   * - partition IR fixes taken back one by one, both levels rebuilt and timed flat
     - rbp_port, rbp_top
     - final (flow report), flat timing
     - +28.0 to +44.3 (partition), +30.2 to +37.3 (flat)
     - 0
     - +11.1 to +13.1 (partition), +11.7 to +13.1 (flat)
     -
     -
     -
     - port_ir.rst
   * - release 1.0 from a clean checkout, release bars
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +49.1 and +36.8 (flat +36.7)
     - 0
     - +12.6 and +14.7 (flat +12.5)
     - 6 and 13 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_0.rst
   * - block placement tries for the spine's overflow (slice regions, densities, strap keep-out)
     - rbp_top
     - global route
     - +12.6 to +38.6 (global route); -46.4 with slice regions (tree)
     - 0
     - +9.9 to +10.4
     - from 87 down to 0 after the repair rounds
     -
     -
     - groute_overflow.rst
   * - partition IR on the new arrangement: a row-end pair that lost its VDD strap
     - rbp_port
     - power and IR sign-off checks, quick analysis
     - +59.8 (flow)
     - 0
     - +11.8 (flow)
     - 0 edges
     -
     -
     - port_ir.rst
   * - revision 1.1: pruning SRAMs side by side, density limit under the data edge, route afresh, row-end pairs kept whole, repair on the extracted route; block strap keep-out, density 0.40, repair 30 ps over
     - rbp_port, rbp_top
     - final (flow report), flat timing
     - +46.8 and +54.5 (flat +52.6)
     - 0
     - +16.8 and +12.9 (flat +12.9)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - groute_overflow.rst, port_ir.rst
   * - revision 1.1: partition IR fixes taken back one by one, both levels rebuilt and timed flat
     - rbp_port, rbp_top
     - final (flow report), flat timing, quick IR
     - +33.5 to +48.9 (partition), +17.8 to +58.6 (flat)
     - 0
     - +12.7 to +16.8 (partition), +12.6 to +12.9 (flat)
     - partition 2, 2, 0; block 1, 0, 0 edges
     -
     -
     - port_ir.rst
   * - release 1.1 from a clean checkout, release bars
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +52.3 and +53.7 (flat +52.6)
     - 0
     - +16.4 and +12.8 (flat +12.9)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_1.rst
   * - revision 1.2: each partition IR fix's loss won back by the repair targets before the next fix, both levels rebuilt and timed flat
     - rbp_port, rbp_top
     - final (flow report), flat timing, quick IR
     - +24.8 to +55.4 (partition), +32.8 to +63.8 (flat)
     - 0
     - +16.0 to +18.2 (partition), +13.8 to +16.2 (flat)
     - partition 1, 0, 0, 0; block 1, 0, 0, 0 edges
     -
     - 11,296 and 120,195 (design, last step)
     - port_ir.rst
   * - release 1.2 from a clean checkout, release bars
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +61.9 and +56.8 (flat +63.8)
     - 0
     - +15.8 and +16.7 (flat +16.2)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_2.rst
   * - after release 1.2: clock buffers moved under the strap pairs, three tries (not adopted)
     - rbp_port, rbp_top
     - final (flow report), flat timing, quick IR, power and IR sign-off checks
     - +43.6 to +53.4 (partition), +55.5 to +64.8 (flat)
     - 0
     - +16.9 to +17.5 (partition), +16.5 to +16.9 (flat)
     - 0 and 0 edges
     -
     -
     - port_ir.rst
   * - revision 1.3: the partition's BUFx12f clock buffers under the strap pairs in the routed repair, with the wins-back, seven layouts (the last adopted)
     - rbp_port, rbp_top
     - final (flow report), flat timing, quick IR, power and IR sign-off checks
     - +50.6 to +59.2 (partition), +40.0 to +66.1 (flat)
     - 0
     - +15.3 to +17.2 (partition), +16.1 to +17.2 (flat)
     - 0 and 0 edges
     -
     - 11,324 and 120,175 (design, last layout)
     - port_ir.rst
   * - release 1.3 from a clean checkout, release bars
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +64.4 and +60.9 (flat +66.1)
     - 0
     - +16.3 and +19.1 (flat +17.2)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_3.rst
   * - revision 1.4: spare groups at both levels, with the fixes and wins-back, six layouts (the last adopted)
     - rbp_port, rbp_top
     - final (flow report), flat timing, quick IR, partial and whole sign-off of the partition
     - +51.7 to +58.2 (partition, flow), +43.5 to +66.1 (flat)
     - 0
     - +16.4 to +17.1 (partition), +16.4 to +17.1 (flat)
     - 0 and 0 edges (adopted); 1 to 3 edges with 3.3 um groups
     -
     - 4,970 (partition cells, sign-off)
     - spares.rst
   * - ECO trial: a metal-only round on the spares of release 1.4's final layouts
     - rbp_port, rbp_top
     - metal-only round, sign-off's frozen check
     - +54.1 and +61.0 (slow corner, flow constraints, unchanged by the round)
     -
     - +41.5 and +47.3 (slow corner)
     - 
     - 0 and 0 router violations
     -
     - eco_trial.rst
   * - release 1.4 from a clean checkout, release bars, with the spare groups
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +71.0 and +66.4 (flat +66.1)
     - 0
     - +16.4 and +19.4 (flat +17.1)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_4.rst
   * - revision 1.5: BIST repairs and the BIST select paths timed, four layouts (the last adopted)
     - rbp_port, rbp_top
     - final, partial sign-off (slack) of both levels, flat timing
     - +67.1 to +70.6 (partition), +68.2 to +73.2 (top), +70.7 to +71.5 (flat)
     - 0
     - +16.5 to +17.8 (partition), +18.9 to +21.9 (top), +16.9 to +17.3 (flat)
     - 1 edge (partition, N1) and 1 edge (top, N2) before the spreading rounds; 0 and 0 adopted
     -
     - 4,973.5 and 3,667.9 (cells, N4)
     - bist_repairs.rst
   * - release 1.5, first run at fbb159e: stopped at the partition's record check (exception count)
     - rbp_port
     - whole sign-off of the partition
     - +70.6
     - 0
     - +17.0
     - 0 edges
     - 0
     - 14,524 (die)
     - release_1_5.rst
   * - release 1.5 from a clean checkout, release bars, with the BIST repairs
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +70.6 and +73.2 (flat +71.5)
     - 0
     - +17.0 and +21.7 (flat +17.3)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_5.rst
   * - revision 1.6: partition trims (SRAM clock gates, threshold swaps) and balanced column trees, five layouts of the block (the last adopted)
     - rbp_port, rbp_top
     - final, partial sign-off (slack) of both levels, flat timing in func at SS and FF
     - +71.7 (partition), +64.9 to +69.2 (top), +57.4 to +72.2 (flat)
     - 0
     - +17.0 (partition), +21.2 to +21.8 (top), +17.3 (flat)
     - 0 and 0 edges
     -
     - 4,973.5 and 3,682.2 (cells, adopted)
     - column_balance.rst
   * - release 1.6 from a clean checkout, release bars, with the partition trims and balanced column trees
     - rbp_port, rbp_top
     - whole sign-off of both levels, project checks, views
     - +71.7 and +69.2 (flat +72.2)
     - 0
     - +17.0 and +21.8 (flat +17.3)
     - 0 and 0 edges
     - 0
     - 14,524 and 145,334 (die)
     - release_1_6.rst
