Block routing at the partition edges
====================================

The routed top of commit fd722f7 kept 250 router violations. Of these, 223 were shorts on
M6, and nearly all lay 0.05 to 0.25 um inside the north edge of partitions 0 to 3, where
the data pins are::

    violation type: Short
        srcs: net:net14492 inst:u_port0
        bbox = (51.9570, 273.0240) - (51.9710, 273.0280) on Layer M6

The router reached each M5 edge pin by a via up to M6 at the pin's tip, and the M6 landing
touched the partition's abstract, which blocks M6 to within 0.05 um of the edge, since the
partition's own M6 wires ran that close. The rest were the clock pin, whose 0.128 um
height lay off the M6 tracks and outside the layer's width table, and a few spacing
markers beside the landings.

A first try closed M6 over the partitions at the top as well. The router ignores that
obstruction at pin access, so the landings stayed, and the count rose to 648. The fix is
on the partition's side: while it is routed, the partition keeps its own M6 wires 1.0 um
off its north edge and 0.4 um off its south edge (where a supply strap lies at 0.43 um),
and the obstruction is removed before the routed database is written. The top again
leaves a 0.5 um strip of M6 open along the partition edges. The clock pin is now 0.16 um
high and centred on an M6 track.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations at the top
     - Top setup / hold (ps, flow)
   * - fd722f7, M6 strip open, abstract to 0.05 um
     - 250
     - +17.5 / +12.1
   * - M6 closed over the partitions at the top
     - 648
     - +37.1 / +13.3
   * - partition M6 kept off its pin edges
     - 0
     - +20.4 / +12.0

The partition itself stays at 0 violations, with setup +40.4 ps and hold +9.0 ps at the
flow's last report. Both figures are from the flow's own timing, not from sign-off.
