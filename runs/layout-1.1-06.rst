layout-1.1-06: the timing ECO rounds of 1.1 again, from the first round's repaired database
===========================================================================================

``make finish`` at ``60242c7`` in the build of ``layout-1.1-05``, which kept ``7_eco1_repaired.odb`` (the
first round's repair with the box guides of ``7276b3f``). Every stage up to that repair was taken as built
(content stamps unchanged). ECO stages on ten threads, their routes on fourteen.

First ECO round, route
----------------------

``7_eco1_route`` (10,089 s) gave the figures of the third try of ``layout-1.1-05`` step for step. The route
stood after each iteration at::

    18261 3435 2958 1488 1176 1054 930 779 772 745 593 482 482 470 455 339 307 729 114 30
    9 4 4 4 4 4 4 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0

and ended with no violation after iteration 43. The antenna rounds took the nets over a ratio from 60 to 3
to 0. On the round's extraction (``reports/eco1_summary.txt``): ``core_clk`` setup +0.045 ns at ss, hold
+0.064 ns (``core_clk``) and +0.080 ns (``ctrl_clk``) at ff, every other clock positive, 0 router and 0
antenna violations (``reports/eco1_figures.txt``). This time the stage ended and wrote ``7_eco1.odb``.

Its electrical report at ss (``reports/eco1_electrical.rpt``) lists 53 pins over the slew limit (antenna
diodes' pins among them) and 2 over the capacitance limit. The worst, 4.86 ns, are on AXI nets behind the repair buffers ``wire15317`` to
``wire15321``, which stand in the port band and drive nets down the AXI gap (``wire15319``: 1.54 ns at its
output, 0.72 pF against 0.50 pF). The second round is there to mend them.

Second ECO round, repair
------------------------

Three stops of ``7_eco2``, each mended in ``flow/eco.tcl`` (``doc/floorplan.rst``, Timing ECO):

- At ``60242c7`` the hold repair stopped with RSZ-3009 (``insert_buffer failed on drvr_pin
  's_axi_wstrb[0]'``, after ``insertBufferBeforeLoads: no loads specified``). Its worst endpoint was
  ``cfg_auto`` at +0.024 ns against the 0.05 ns margin, on a path from ``s_axi_wstrb[0]`` through its port
  buffer ``input166``. The port buffer is kept, so the repair found no load to put behind a buffer at the
  port. A probe on ``7_eco1.odb`` with that port's net kept out repaired ``cfg_auto`` and ``cfg_mute`` and then
  stopped the same way at ``s_axi_wdata[0]``. At ``5206858`` (and in its final form later) the attempt that
  meets RSZ-3009 at a port asks the next one to keep the ports' own nets out (``=port_nets``).
- The second attempt then stopped in the legalization (DPL-0036) on ``input159`` and
  ``u_axi_regs.read_memory``. ``input159`` is no longer a port buffer (the first round put a buffer between it
  and its port), and the slew repair had sized it up from ``buf_4`` to ``buf_6``; ``repair_design`` sized
  ``wire15319`` to ``wire15321`` up to ``buf_16``. The port band is a block of twelve rows with no row below
  it in the gap. An OpenROAD query of the cell widths in its rows read 89% full on ``7_route.odb`` and 95%
  on ``7_eco1.odb`` (row by row 84.1% to 98.8%). The attempt that meets DPL-0036 with every failed cell in
  the band now asks the next one to keep every cell of the band as a port cell (``=port_band``).
- The third attempt, with the band kept, stopped in the legalization on ``hold15354``, a buffer of the hold
  repair that found no site within reach. A hold buffer that fails so is now taken out again and the
  legalization runs once more; its endpoint keeps the hold slack it had before the repair (positive, under
  the 0.05 ns margin).

The first round's stages were built by the ``flow/eco.tcl`` of ``60242c7``. The changes above act only on
RSZ-3009 and DPL-0036, and the first round's repair ran in one attempt without either (its log and
``reports/eco1_repair.txt``), so the script as changed gives the same first round. Rather than run that
round again (about three hours), the dates of ``7_eco1_repaired.odb``, ``7_eco1.odb`` and its SPEFs were
renewed after each change, so that make took them as built. A build from empty runs the first round with the
changed script.

With these, the third attempt of ``7_eco2`` at ``f7e8f27`` repaired (557 s for the three attempts): the slew
repair on the extracted wires sized up 15 drivers and split 10 nets (among them ``net15318`` to ``net15320``
behind ``wire15318`` to ``wire15320``, by ``buf_8`` buffers halfway down the gap, and the nets of
``input141`` and of the port buffer ``input166``), with 10 pins left over the limit on its own estimate; ``repair_design`` resized 3
cells and put in 3 buffers; the setup repair sized one cell (+0.045 to +0.049 ns on its estimate); the hold
repair put in one buffer, ``hold15354``, which found no site and was taken out again, so the round adds no
hold buffer and ``cfg_auto`` keeps its +0.024 ns on the repair's estimate. 98 cells changed, 844 free to move, 141 nets rewired, 28 given box
guides (``reports/eco2_changes.txt``).

Second ECO round, route (stopped)
---------------------------------

``7_eco2_route`` stood after each iteration at::

    5777 838 543 268 237 197 188 176 172 138 91

and was stopped after iteration 11 (31 min), at the end of the session's time, before its antenna rounds,
fill and extraction. ``7_eco_repaired.odb`` is kept, so the route can start again from it. The router's
report after iteration 10 held 91 violations (74 shorts, 17 spacing): 84 along the east edge of
``u_predistorter.gen_tap[0].u_table_bank0.u_macro`` (x = 1,000 to 1,050 um, y = 1,000 to 1,350 um), most of
them on met4 against the macro and its supply ring (``VDD`` 34, ``VSS`` 11), from ``eco_slew_net15348``
(50), ``net235`` (31) and ``net111`` (16); the rest over the rotator's sine table (x = 745 to 755 um, y = 600
to 610 um). ``eco_slew_net15348`` is a net of this round's split of ``net15317`` (its buffer at (1,042.4,
1,264.6) um, just east of the macro) and ``net235`` a net of the split of ``host_addr[1]``; both have box
guides (103.5 x 427.8 um and 213.9 x 489.9 um, ``reports/eco2_detours.txt``) whose west edge keeps the
global-route cells that lie within one cell inside the macro, where its supply ring runs on met4.

Open
----

- The second round's route, from ``7_eco_repaired.odb``; then finishing, the views, the sign-off run and
  the release run. A change to ``flow/eco.tcl`` or ``flow/eco_fixes.tcl`` changes the inputs of both
  rounds' repairs.
- Box guides along a macro's edge still reach its supply ring on met4, and the router spent the round's
  iterations there.
- The port band is full (95%). The first round of a build from empty, with the script as changed, has not
  been run.
