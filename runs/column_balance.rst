Partition trims and balanced column trees
=========================================

Release 1.5 left two of release 1.4's timing figures short: the partition's setup slack
(+70.56 ps against +71.0 ps) and flat timing's clock insertion delay and skew at SS (475.0
and 66.5 ps against 467.6 and 53.7 ps). This record covers the layouts from the release 1.5
layout to the one adopted for release 1.6. Every layout was built at 8 threads, in scratch
checkouts whose earlier stages repeat the release 1.5 layout byte for byte; candidates were
judged by sign-off's slack check (``signoff run --only slack``) at both levels and by
``make flat-timing`` in ``func`` at SS (setup, insertion, skew) and FF (hold).

Causes
------

Flat timing's latency table on the release 1.5 layouts, and the same table on the release
1.4 layouts built again at commit 2dc92d3, both read with the same script:

::

                  release 1.4                 release 1.5
    top        min 413.9 mean 453.3 max 465.7   min 408.5 mean 459.1 max 475.0
    partition  min 439.1 mean 450.5 max 467.6   min 443.4 mean 452.2 max 474.9
    all        skew 53.7                        skew 66.5

* The earliest sinks are the table bus slice 3's registers (408.5 ps): the east column of
  the block's clock tree takes 150 registers, and the tree builder gave its tree two levels
  where the other columns, with 808 to 1,020 registers, have three. Its registers came 48 ps
  before the west and middle columns', and column 1's 15 ps after them (6_cts log, placed
  estimates).
* The latest sinks are an SRAM clock in every partition (``u_way1.u_macro``, 474.9 ps)
  and column 1's counters (475.0 ps). After the routed repair the two way tables' clock
  gates were ICGx1 behind BUFx8 leaves (release 1.4: ICGx2), and the way 1 SRAM's clock came
  6 ps after the next SRAM's.
* The partition's worst setup paths run from ``ig_in_bytes`` and ``ig_in_valid`` through
  hold buffers to the ingress registers (+70.56 ps at sign-off, nine endpoints under 70 ps
  in the flow's view).

Fixes
-----

* Partition, new stage ``9_trim`` after the routed repair (commit 87c4531): each SRAM's
  clock gate becomes ICGx2 and the buffer behind it takes the fastest threshold (2 gates
  resized, 8 buffers swapped; latest SRAM clock arrival 231.7 to 220.3 ps at SS in the
  flow's view), and each combinational cell on a path under 70 ps of setup takes the next
  faster threshold where its endpoint gains and the hold through it stays over 17 ps (36
  cells). The flow's view went from +67.43 / +17.33 to +69.91 / +17.33 ps.
* Block (commit faa85b8): after the tree builder, each column's delay chain gains or loses
  buffers until its registers' mean arrival is within half a buffer of a target, and its
  last buffer takes the size nearest it; the routed repair sizes that buffer again on the
  extracted wires. The target is the partitions' clock pins plus the partition's own mean
  register arrival (which its abstract stage writes), plus an offset.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold
     - Block setup / hold
     - Flat setup, insertion, skew at SS; hold at FF
   * - release 1.5
     - +70.56 / +16.98
     - +73.2 / +21.7
     - +71.5, 475.0, 66.5; +17.3
   * - trims; columns at their median; block routed repair aimed at 66 ps
     - +71.72 / +16.98
     - +65.1 / +21.2
     - +57.4, 459.1, 26.6; +17.3
   * - columns at the partitions' mean, sized again after routing
     - same
     - +66.1 / +21.8
     - +62.8, 462.2, 22.3; +17.3
   * - columns 10 ps after the partitions' mean
     - same
     - +65.5 / +21.8
     - +66.3, 461.5, 23.7; +17.3
   * - the same, routed repair aimed at 70 ps
     - same
     - +64.9 / +21.8
     - +70.5, 461.5, 23.7; not run
   * - the same, routed repair aimed at 72 ps (adopted)
     - same
     - +69.2 / +21.8
     - +72.2, 461.5, 23.7; +17.3

With the columns at their median, the block's registers came 8 ps before the partitions'
mean in flat timing, and the configuration inputs into ``u_cfg`` (whose budget counts from
the mean arrival) ended at +57.4 ps. With the columns at the partitions' mean by the flow's
view, flat timing still read the block's registers 5 ps early (flat 446.7 ps against the
partitions' 451.6 ps; the flow's nominal view of the same layout puts them 0.1 ps from the
target, and the cause of the difference was not found), and the ingress inputs into the
partitions took a hold buffer at the block (28 ps on ``ig_in6_bytes[0]``), which set the
block's setup at +66.1 ps. Ten ps after the mean, those inputs need no hold buffer at the
block, and flat timing's worst paths became the counters' own (+66.3 ps), which the routed
repair's setup target then set: at 72 ps they end at +72.2 ps and the ingress inputs at
+69.2 ps by sign-off's extraction.

The adopted layout's flat latency table (func, SS):

::

    top          2914 pins  min  448.8  mean  454.4  max  458.3  skew   9.5
    u_port0      6021 pins  min  441.8  mean  450.6  max  461.3  skew  19.5
    SRAMs          64 pins  min  449.2  mean  455.4  max  459.8  skew  10.6
    all         51082 pins  min  437.8  mean  449.5  max  461.5  skew  23.7

The series was judged on the partial checks above; the whole sign-off, every flat-timing
mode and corner and the project's checks are those of release 1.6 (``release_1_6.rst``).
