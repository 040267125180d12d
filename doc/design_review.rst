Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. Each row below is a fault that they showed
with a failing case, or one found later by reasoning or by a test, with its severity,
the change that answers it and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument (Testbench, test plan). A later change to the
architecture gets the same review.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The eight SRAMs cannot fit in the southern half of the partition: the 256x128 is
       84 um tall against a 59 um half, and one 42 um row needs 133.8 um of width.
     - high
     - The SRAMs stand in two-high columns along the spine edge; a full-width band above
       them holds the edge registers and the shifter.
     - partition floorplan run, its picture and ``make check-floorplan``
   * - O2
     - The inner VLAN was extracted after the next frame's first beat had replaced this
       frame's first beat (an untagged frame without options has it at byte 34).
     - high
     - The VLAN is taken while both beats are held, and every SRAM address is
       registered in the cycle before its read.
     - ``ingress``, ``workload``
   * - O3
     - Way SRAM writes had no rate limit, so a stream of writes stopped the ingress for
       1,024 cycles.
     - medium
     - At most one way access per 16 cycles in each partition, in a slot that holds off
       new first beats, queued in the table bus node.
     - ``rewrite``
   * - O4
     - A 128-byte frame that gains an outer tag does not fit a two-beat window.
     - medium
     - The window is the first 128 bytes of the rewritten frame, and its metadata gives
       the input bytes it covers.
     - ``egress``
   * - O5
     - With TCK stopped, the BIST select could power up at 1 and no core reset cleared
       it.
     - medium
     - Four-phase request with done as acknowledge; the core side answers a request
       found high after reset with an aborted result and no run.
     - ``reset`` (random start state, TCK never toggled)
   * - L1
     - The kit's SRAM model ORs writes into the old word, so clears, March C- and
       reconfiguration fail in simulation.
     - high
     - The project's own models write plainly; every read is captured in the cycle
       after it and the ingress never stalls.
     - ``bist``, ``bist_fault``, ``traffic``
   * - L2
     - Configuration slots could split an accepted frame and push its latency to 15
       cycles.
     - high
     - A slot holds off only new first beats, so a frame whose second beat follows its
       first is never split. A write can still land between the beats of a frame whose
       sender pauses.
     - ``rewrite`` (latency figure under a full nickname rewrite)
   * - L3
     - A header that runs past the frame's byte count was looked up from bytes outside
       the frame.
     - medium
     - Drop reason 4; bytes outside the frame are zeroed at the input, and such a frame
       reads no VLAN map, RPF or pruning word.
     - ``ingress`` (short frames with random and unknown lanes)
   * - L4
     - A core reset alone could make a failing BIST read as a pass.
     - medium
     - The TCK side latches the result when done rises and keeps it until the next
       start or TAP reset.
     - ``bist_fault``
   * - L5
     - Ports could complete a transfer in the cycle in which the reset took effect.
     - medium
     - Every input ready and output valid is gated with its level's synchronized reset.
     - ``reset``
   * - B1
     - The bump lattice left VSS 50 um from the west and south edges.
     - high
     - Each rail's outermost bumps were placed within 30 um of every edge of the final
       outline. The revision at RTL freeze replaced this rule with a pattern centred on
       the outline (R1 of the review of that revision).
     - top floorplan run (bump map) and the top's IR runs (Runs, block IR drop)
   * - B2
     - SRAM power was counted about four times over.
     - high
     - The wrapper gates the macro clock with its chip enable, and sign-off adds only the
       remainder for each macro type.
     - power and IR checks of both levels' whole sign-off (Release 1.0, in Runs)
   * - B3
     - The SRAMs do not fit in the southern half (the area view of O1).
     - medium
     - As O1.
     - as O1
   * - B4
     - The plan's 54% utilization is not sign-off's figure, which counts the macros.
     - medium
     - None: the 54% is held as the standard-cell utilization outside the macros, and
       the project's check reports both figures.
     - ``make check-floorplan``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A core reset between the two beats of a frame left the neighbor's second beat to
       be taken as a first beat, and every later frame was misaligned.
     - high
     - ``last`` is 0 on a first beat and 1 on a second; a receiver discards a ``last``
       beat where it expects a first, and restarts on an unexpected first beat.
     - ``reset``
   * - S2
     - An egress hop-count drop had no defined output, so the frame buffer could join
       one frame's payload to the next frame's header.
     - high
     - Every frame gives two output beats; a dropped one carries the drop bit, no valid
       bytes, and the covered count.
     - ``egress``
   * - S3
     - With SRAM outputs forced to 0 in scan, no nickname could hit, so a stuck-at-0
       fault on a way hit escaped every pattern.
     - medium
     - In test mode each wrapper returns a bypass register loaded with the last written
       word, which scan can control.
     - no bench run; scan patterns are not generated yet
   * - S4
     - The RPF check had no port number to compare with, and a block bench with ports 0
       to 7 could not tell the partition index from the fabric port.
     - high
     - Each partition has a configured fabric port number, and an RPF entry passes only
       with its valid bit set and its port equal to that number.
     - ``ingress``, ``config`` (fabric port numbers that differ from the index)
   * - S5
     - A core reset during a BIST request deadlocked the handshake or lost the result.
     - medium
     - The request stays high until done; after a core reset the core side answers a
       request found high with done and the aborted bit.
     - ``bist``
   * - S6
     - A TAP reset during BIST returned partly overwritten tables to traffic, and a
       configuration write during BIST was lost.
     - medium
     - The ingress and table bus stay not ready while BIST owns the SRAMs, and every run,
       completed or stopped, is followed by the clear.
     - ``tap_reset``

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A BIST run that took the SRAMs at once would hand BIST data to frames accepted
       just before, whose lookups are still under way.
     - medium
     - The BIST engine closes the ports and waits 16 cycles before its first SRAM access.
     - ``bist`` (traffic up to the start of a run), ``bist_stop``
   * - D2
     - With every SRAM address registered, each lookup takes one cycle more than the
       plan's table.
     - low
     - None needed: the ingress latency is 8 cycles against the limit of 14.
     - ``workload`` latency figure
   * - D3
     - A core reset while the TAP side sampled the BIST result cleared the result bits
       under it, so a failing run could read as a pass (the testbench saw 0x0002 for a
       reset about 90 cycles after done).
     - high
     - The core side's result register has no reset and changes only while done is low,
       and after a reset done stays low for 4096 cycles, more than two periods of the
       slowest TCK, before an aborted answer (row D9).
     - ``bist_fault``, ``make check-bist-crossing``
   * - D4
     - A way SRAM slot held the ingress for three or four cycles, one or two more than
       the specification's two.
     - medium
     - The node releases the ingress in the cycle of its grant.
     - ``rewrite``
   * - D5
     - The reset gates of the configuration outputs sat behind the synchronized reset's
       fanout to about 3,000 top registers and missed the 470 ps budget by up to 120 ps
       after placement.
     - medium
     - The top's logic takes its reset one cycle later from a register of its own, and
       each partition gates its handshakes with a second reset register.
     - ``reset``, placed timing of both levels
   * - D6
     - A frame whose first beat was accepted just before a BIST request waited for its
       second beat through the run and the clear, and was looked up in the cleared
       tables.
     - medium
     - The second beat of a started frame is always accepted, and the BIST engine starts
       its wait only once no frame is half accepted.
     - ``bist`` (BIST requested under traffic without a drain)
   * - D7
     - A fall of ``bist_run`` during the wait before the first SRAM access started the
       clear at once, under frames accepted before the run. A TAP reset 2 to 10 ns after
       the Update-DR of MBIST_START gave a frame pruning mask 0, or forwarded one whose
       RPF entry fails.
     - high
     - A stop during the wait finishes the wait, so the clear starts only once no frame is
       half accepted and 16 cycles more have passed.
     - ``bist_stop``
   * - D8
     - A rise of ``bist_run`` during a clear opened ``ig_in_ready`` and ``tbus_req_ready``
       for one cycle at the clear's end, before the run took the SRAMs.
     - medium
     - At the end of a clear the engine goes straight to the wait while ``bist_run`` is 1,
       with the ports held closed.
     - ``bist_reopen``
   * - D9
     - Below about 16 MHz of TCK, a core reset just after ``done`` rose let the core side
       replace the result with the aborted answer while the TAP side was loading it, so
       a failing run could read as a pass.
     - high
     - TCK runs at 1 MHz or more (Interface specification, Test access port), and after a
       reset the core side waits 4096 cycles, against two TCK periods of 2 us at 1 MHz.
     - ``make check-bist-crossing`` (core resets swept at 25, 10 and 1 MHz)
   * - D10
     - Case analysis on the outputs of the BIST engine's ownership and select registers
       and of the BIST control's run register removed every path that they launch, so no
       mode timed them at the core clock.
     - medium
     - No register is held by case analysis, and ``func`` and ``bist`` time those paths at
       941 ps.
     - sign-off timing of both levels and flat timing

Review of the revision at RTL freeze
------------------------------------

The first full pass placed the partition at 47.0%, because the bump rule of B1 had grown
its outline to 127.008 x 123.660 um. At RTL freeze the outline was derived again from the
placed cell area at 54%, the bump pattern was centred on it, and IR hot spots are cleared
locally (Design plan, Floorplan and Power). A reviewer given the requirements and the
revised plan checked the revision against the budgets. The area arithmetic held, and the
rows below are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the pattern centred, one rail sits about 45 um in from the west and east
       edges and 35 um from the north and south. It has 50 bumps against the other
       rail's 66, each carrying 7.7 mA against 5.8 mA, and its bump nearest a corner is
       about 57 um from it. A sheet model scaled to the top's measured 10.42 mV put that
       rail near 21 mV along the west and east edges and at the corners, against the
       top's 11.2 mV share.
     - high
     - VSS is the inset rail. A 1.0 um VSS strap runs beside each M8 and M9 strap pair
       in the bands between each edge and the outermost VSS bumps, and the top's IR is
       run at the new outline before routing.
     - the top's IR run at the new outline with the bump map as sources, and its drop
       maps (Runs, block IR drop)
   * - R2
     - The smaller block leaves the top no IR margin. The same 269 mW over 7% less area
       takes the top's 10.42 mV to about 11.15 mV, against 11.2 mV. The partition's
       1.78 mV depended on the 2.7 um M5 pitch that the revision gives up, and at 5.4 um
       its hot spot had read 6.1 mV, over the 5.6 mV share, before its cell current
       density rose by 15%.
     - medium
     - The top's M8 and M9 straps run every 8 um instead of 12.5 um, about 1.56 times
       the conductance, on layers that carry power only. The partition keeps M5 at
       5.4 um and adds a pair of M5 straps inside each row end at an SRAM column with no
       regular pair within 1 um (seven pairs), and its M6 straps start at 2.913 um, so
       that the last pair stands under the port buffers of the data edge. The shares stay
       0.8% and 1.6%.
     - IR runs of both levels at the virus before and after each local fix, with timing
       before and after (Runs, partition IR drop and block IR drop)
   * - R3
     - The plan fixed the outline and then derived it again from the channels. Derived
       from the first layout's 43.4 um of channels, it comes out 127.0 x 123.5 um and
       breaks both die-area goals.
     - medium
     - The outline comes from the cell area alone. The channels are sized from the
       SRAM pins and share the width that the outline leaves beside the 83.6 um of
       columns, and the band takes the height above the SRAMs.
     - ``make check-floorplan`` and the die-area goals at sign-off
   * - R4
     - The plan's utilization and sign-off's differ by about 20 points. On the planned
       outline the plan's figure is 53.7% and sign-off's, which counts the macros, about
       74%.
     - medium
     - None. As in B4, the floorplan check holds the standard-cell utilization outside
       the macros to 54% within one point, the limits carry only the die-area goals, and
       the floorplan check reads 74.4% with the macros and the spares at placement (release
       1.4; 74.1% in releases 1.1 to 1.3). Sign-off's placement check, on the final layout
       with the tree and repair buffers, reads 78.6% (78.3% in release 1.3, 78.1% in release
       1.2, 77.7% in release 1.1, 78.0% in release 1.0; an earlier
       version of this row gave 74.0% as sign-off's figure, which was the floorplan
       check's).
     - ``make check-floorplan``, which reports both figures
   * - R5
     - The plan gave a bump every 25 um along each axis. Taken literally, that is 231
       bumps with one rail's bumps 35.4 um apart.
     - low
     - The plan states that rows alternate between the rails every 25 um and that one
       rail's bumps in a row are 50 um apart, and it gives each rail's count and first
       bump.
     - the bump map that the top's power grid stage writes (``build/rbp_top/bumps.csv``)
       and Design plan, Power

Review of the ECO provision
---------------------------

The spare cells of release 1.4 (Design plan, ECO provision) were reviewed, given the
requirements and the revised plan, against the budgets, the modes and the sign-off checks.
Utilization, the SLVT share, the IR shares and the cell limits held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An ECO that moves a register's function to a spare flop leaves the old cell under the
       register's RTL name. Equivalence pairs registers by name, the crossing exceptions on
       ``u_bist.request_q`` match no path, and the spare's path is unconstrained. Moving
       the BIST request alone to the falling edge stops the result load, so the TAP reads
       0000 for 0002, and the 11 TCK registers of the BIST control must move with the
       TAP's 4 instruction-register bits.
     - high
     - An ECO that changes a register's edge or logic rewires that register's own cell.
       The TAP group holds an extra inverter and a clock buffer sized for every TCK
       register's clock pin, instead of eight flops of each kind.
     - the next metal-only ECO, with sign-off's frozen, equivalence, exception and
       crossing checks and ``make check-bist-tap``; the trial round drives the buffer from
       the inverter and reports the clock slew (ECO trial)
   * - E2
     - A plain spare flop that an ECO takes onto the core clock fails the scan rule, no
       metal change can give it scan pins, and its load lands on a leaf that the tree
       never balanced.
     - high
     - Each group in a partition and along the spine holds two scan flops on the ``clk``
       tree, with ``scan_en`` as enable and data tied low, placed before stitching so
       that they join the chains by location. The chains stay balanced within one flop.
       The TAP group stays unscanned.
     - ``make check-floorplan`` (chain balance), ``make check-scan-final`` (all 68 chains
       on the final netlists) and ``make check-spares``
   * - E3
     - No stage reads names, so a name rule cannot protect spares, and the tree builder
       stops on a dont_touch flop.
     - medium
     - Spare gates, buffers and ties are dont_touch and FIRM. The core spare flops stay
       free, and each repair stage gives them back their own cell, since repair swaps their
       threshold and size. The spare check counts every spare by master on the final
       layout.
     - ``make check-spares`` and its bad cases (``make check-spares-bad``, in CI)
   * - E4
     - One group at each column tap and one between them gives 7 groups, 66 um apart,
       leaves the spine's east end 55 um from a group and takes the tap buffers' places.
     - low
     - At least 12 groups evenly along the spine at about 45 um, 4 um off the centre line
       that holds the taps and the trunk.
     - the spare report's farthest-cell distance at each level (``make check-spares``)
