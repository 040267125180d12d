ECO trial
=========

The trial shows that the spares of each level can be used in a metal-only round and that
sign-off's frozen check accepts the result. It ran on copies of the final layouts of release
1.4 (commit 2f80105), in a build folder of its own, never on the release's databases.
``make eco-trial`` runs it. It is not part of ``make signoff`` or of the release, and its
sign-off configurations (``signoff/eco_trial_port.toml`` and ``signoff/eco_trial_top.toml``)
hold the frozen table alone.

Commands and time
-----------------

Both levels ran on 4 threads, on copies of the release build's ``final.odb`` and
``final.def`` of each level and the partition's abstract and three timing views, which make
was told to take as they are::

    make -o build/rbp_port/final.odb -o build/rbp_top/final.odb -o build/rbp_port/rbp_port.lef \
      -o build/rbp_port/rbp_port_ss.lib -o build/rbp_port/rbp_port_tt.lib \
      -o build/rbp_port/rbp_port_ff.lib LAYOUT_THREADS=4 eco-trial

The whole target took 11 min 31 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - frozen check of the partition's trial, and of its moved copy
     - 115 s and 104 s
   * - frozen check of the top's trial, and of its moved copy
     - 204 s and 216 s
   * - each round, with its detailed route
     - under a minute

The round
---------

``flow/scripts/eco_trial.tcl`` reads a level's ``final.odb`` and writes ``trial.odb`` and
``trial.def`` in ``build/eco_trial/LEVEL``. It rewires one gate of each of three groups.
Each input moves from the group's tie net to the net of the nearest logic cell's output
(a plain signal net with no clock pin, no port, no spare and at most 12 pins, within
10 um), and the output drives a new net with no load. At the top, the TAP group's extra
inverter takes its input from the TCK tree net with the nearest pin, and drives the
group's BUFx8, whose output goes to a new net (``spare_tap_tck_fall``). The round then
routes the touched nets again: an incremental global route around the edits, the touched
nets' wires destroyed, and a detailed route with the antenna cure held to metal. No
placement command runs, so no cell, tap or fill cell moves.

The round stops on any router violation, antenna violation or wiring fault (an open, a
dead end or a ring), and make stops on a pin without access (DRT-1231) in its log. Slack is
read at the slow corner under the flow's constraints (``scan_en`` free), from the extracted
wires without coupling, before the edits and after the route.

.. list-table::
   :header-rows: 1

   * - Figure
     - rbp_port
     - rbp_top
   * - gates rewired
     - spare_g05_NAND2x1_1, spare_g09_NOR2x1_0, spare_g18_AOI21x1_0
     - spare_g02_NAND2x1_1, spare_g06_NOR2x1_0, spare_g10_AOI21x1_0, and
       spare_tap_INVx1_2 with spare_tap_BUFx8_0
   * - signal nets that took a spare's input, driver distance (um)
     - 7, 0.76 to 1.24
     - 7, 0.51 to 1.11, and the TCK leaf net with a pin 20.98 um away
   * - nets touched, of which routed anew
     - 13, 10
     - 17, 13
   * - router violations, each iteration
     - 0
     - 0
   * - antenna violations, wiring faults, DRT-1231
     - 0, 0, none
     - 0, 0, none
   * - cells (fill included), before and after
     - 102,306 and 102,306
     - 811,624 and 811,624
   * - setup and hold slack at the slow corner, before and after (ps)
     - +54.1 and +41.5, unchanged
     - +61.0 and +47.3, unchanged

Frozen check
------------

Each level's trial DEF is judged against the level's final DEF with ``[frozen]`` keeping
``base_layers``, and then a copy of the trial DEF in which the first rewired gate stands one
site (54 nm) to the east, which the check must fail on that cell alone::

    signoff run signoff/eco_trial_port.toml --only frozen -D trial=build/eco_trial/rbp_port/trial --out build/signoff/eco_trial_port
    signoff run signoff/eco_trial_port.toml --only frozen -D trial=build/eco_trial/rbp_port/moved --out build/signoff/eco_trial_port_moved

and the same for ``eco_trial_top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Status
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - rbp_port trial
     - pass (SIGNOFF PARTIAL, since ``--only``)
     - 0
     - 0
     - 0
     - 0
     - 10
   * - rbp_port, one spare moved
     - fail, as it must
     - 0
     - 0
     - 0
     - 1
     - 10
   * - rbp_top trial
     - pass (SIGNOFF PARTIAL)
     - 0
     - 0
     - 0
     - 0
     - 13
   * - rbp_top, one spare moved
     - fail, as it must
     - 0
     - 0
     - 0
     - 1
     - 13

The moved copies fail with ``spare_g05_NAND2x1_1 (NAND2x1_ASAP7_75t_L gone from 70.038 43.74
R0), spare_g05_NAND2x1_1 (NAND2x1_ASAP7_75t_L new at 70.092 43.74 R0)`` and the same for
``spare_g02_NAND2x1_1`` at the top.

TCK clock slew
--------------

The planned ECO moves 15 TCK registers of the TAP and the BIST control (``u_tap.ir_q`` and
``u_bist.request_q``, ``result_valid_q``, ``result_aborted_q`` and ``result_fail_q``) onto
the BUFx8. After saving the round, the script moves those clock pins onto the buffer's net in
the same session only, estimates that net's wire from placement (a Steiner tree with the
platform's wire values) and reads the slew at the slow corner; then it does the same for all
75 TCK registers. Pin load is the sum of the Liberty input capacitances.

.. list-table::
   :header-rows: 1

   * - BUFx8 drives
     - pin load (fF)
     - wire estimate (fF)
     - slew at the buffer (ps)
     - slowest pin (ps)
   * - the routed TCK tree today, for reference
     -
     -
     -
     - 20.6
   * - the 15 registers of the planned ECO
     - 6.52
     - 5.99
     - 29.8
     - 37.5 (``u_tap.ir_q[0]``)
   * - all 75 TCK registers
     - 33.30
     - 14.25
     - 89.1
     - 139.3 (``u_tap.idcode_q[10]``)

Sign-off's clock-pin slew limit is 60 ps. The 15 registers of the planned ECO stay within it
at the slow corner. All 75 do not: in a separate session on the same layout, the slowest pin
read 135.7 ps at the slow corner and 134.5 ps at the typical one with a BUFx24 in place of the
BUFx8, since the wire across the TAP and the BIST control sets it. So the TAP group cannot
move every TCK register through one buffer, against the plan's wording (Design plan, ECO
provision), and such a change would drive the TCK tree's root from the inverter instead.

What failed on the way
----------------------

On an earlier scratch build, the script was changed where it failed: ``odb::dbWire_destroy``
on the new nets, which have no wire yet; extraction without ``-for_timing``, which left the
timer without wires (hold read -10.5 ps); the frozen configurations' missing SRAM entries and
the partition's typical view; a ``set_wire_rc -clock`` that the estimate ignored; one top input
that first landed on a net feeding a spare flop's scan input, now skipped.

Not checked
-----------

GDS, DRC, LVS, equivalence, sign-off's timing at its corners and modes, and hold at the fast
corner were not run on the trials. The frozen check was not asked to hold M1, M8 and M9
unchanged (its ``layers`` setting), so that the supply layers stay as they were rests on the
round's commands, which touch only the signal nets.
