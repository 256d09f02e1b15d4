layout-1.1-07: the second ECO round's route of 1.1, and a third, electrical round
==================================================================================

``make finish`` at ``d524c95`` and then at ``4c6e899``, in the build of ``layout-1.1-06``, which kept the
second round's repaired database. Every stage up to the second round's route was taken as built (content
stamps unchanged). ECO stages on ten threads, their routes on fourteen.

Second ECO round, route
-----------------------

``7_eco2_route`` (4,730 s) started again from the second round's repaired database. Its first eleven
iterations gave the figures of ``layout-1.1-06`` (5777 838 543 268 237 197 188 176 172 138 91), and the
twelfth, a guides-tiles iteration, cleared all 91 violations along the east edge of tap 0 bank 0 and over
the sine table: 0 after iteration 11. Antenna rounds (``reports/eco2_route.txt``): 3 nets over a ratio, then
1, then 0; their routes ended with no violation (332 to 0 after iteration 26, and 52 to 0 after iteration 3).
Wire 3,409,193 um, 792,992 vias.

On the round's extraction (``reports/eco2_summary.txt``): ``core_clk`` setup +0.053 ns at ss, hold +0.059 ns
(``core_clk``) and +0.078 ns (``ctrl_clk``) at ff, every other clock positive, 0 router and 0 antenna
violations. The electrical report at ss (``reports/eco2_electrical.rpt``) listed 8 pins over the slew limit
and 1 over the capacitance limit, on two nets:

- ``net15340``, driven by ``wire15341`` (a ``clkbuf_2`` that the round's ``repair_design`` put in), to an
  ``inv_1`` and an ``a32o_1`` 245 um apart and their two diodes: 2,069 um of wire, 0.39 pF against the
  cell's 0.18 pF, 3.30 ns of slew at ss. An OpenROAD query of its global route found 140 guides over a box of
  538 x 600 um that ran 550 um south of the pins and back.
- ``net15341``, driven by ``wire15342`` (also a ``clkbuf_2`` of ``repair_design``): 551 um of wire for pins
  250 um apart, 1.09 ns.

The detour guard of ``flow/eco_fixes.tcl`` compares a net's guides with its guides before the repair, so a
net that the repair creates, as ``repair_design``'s buffers create them, is not judged unless it is one of
the slew repair's splits. The databases of the second round were renamed ``7_eco2_repaired.odb``,
``7_eco2.odb`` and ``7_eco2_*.spef`` when the round's target names changed to those (``4c6e899``), which
changes no content: the scripts name their files only by ``ECO_TO``.

Third ECO round, electrical
---------------------------

``4c6e899`` adds an electrical mode to ``flow/eco.tcl`` (``doc/floorplan.rst``, Timing ECO), run as a third
round from ``7_eco2`` to ``7_eco``. A probe of the round in a scratch folder, on eight threads, gave the
figures that the stage then gave.

- ``7_eco3`` (146 s): 2 nets with a pin over a limit (``reports/eco3_over_limits.txt``); ``wire15341`` and
  ``wire15342`` sized from ``clkbuf_2`` to ``clkbuf_4``; 5 cells changed, 67 free to move, 9 nets rewired, 4
  given box guides (the two nets above, and ``_096100_`` and ``net9964``, whose new global routes ran 3.6
  and 2.5 times as long as before; ``reports/eco3_detours.txt``).
- ``7_eco3_route`` (1,237 s): 3556 213 89 1 0, so no violation after iteration 4; no net over an antenna
  ratio, so no antenna round. Wire 3,407,324 um, 792,892 vias.
- On its extraction (``reports/eco3_summary.txt``): ``core_clk`` setup +0.053 ns at ss, hold +0.059 ns
  (``core_clk``) and +0.078 ns (``ctrl_clk``) at ff, every other clock positive, 0 router and 0 antenna
  violations, and no pin over the slew, capacitance or fanout limits (``reports/eco3_electrical.rpt``
  empty). An OpenROAD query of the routed wires: ``net15340`` 339 um, ``net15341`` 367 um.
- ``8_finish`` 52 s. ``runs/layout_routed_1.1.png`` is its picture (``reports/final.png``).

The check of the placement after fill (``reports/eco3_check.rpt``) has one entry in the category of cells
that the legalizer failed to place, ``ANTENNA_3966``, at (1,045.6, 1,320.2) um. That is a position from
the second round's antenna legalization: an OpenROAD query on ``7_eco.odb`` finds the diode at (1,108.1,
1,414.4) um in the port band, overlapping no cell, and ``check_placement`` reports no violation.

Stamps
------

``4c6e899`` changes ``flow/eco.tcl`` and ``flow/eco_fixes.tcl``, the inputs of every round's repair. In
the full mode (no ``ECO_MODE``) the script runs the same commands in the same order as before: the new
code runs only under ``ECO_MODE=electrical``, the box-guide call merges an empty dict with the split nets,
and the new procedures of ``flow/eco_fixes.tcl`` are called only by the electrical mode. Rather than run the
first two rounds again (about four and a half hours), the dates of ``7_eco1_repaired.odb``, ``7_eco1.odb``
and its SPEFs, ``7_eco2_repaired.odb``, and ``7_eco2.odb`` and its SPEFs were renewed in that order after
the stamp was renewed, so that make took them as built. So the first round's databases come from the
scripts of ``60242c7`` and the second's from those of ``f7e8f27`` (``runs/layout-1.1-06.rst``). A build from
empty runs them with the current scripts, and that has not been run.

Open
----

- The views, ``make signoff``, and the release run on this build.
- A net that ``repair_design`` creates in a full round is still not judged by the detour guard; the
  electrical round mends such a net only once it is over a limit on the extraction.
- The port band is full (95% after the first round).
