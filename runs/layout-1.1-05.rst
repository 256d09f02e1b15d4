layout-1.1-05: fill, the timing ECO rounds and finishing on the 1.1 route
=========================================================================

``make finish`` on the routed database of ``layout-1.1-04`` (``7_route_detailed.odb``), whose stages
through the detailed route it took as built (content stamps unchanged). ECO stages on ten threads, their
routes on fourteen.

Fill and extraction
-------------------

``7_fill`` (272 s) at ``70111d4``: 126,705 filler cells; 0 router violations, 48 nets (61 pins) over an
antenna ratio. On the flow's extraction (``reports/route_summary.txt``): ``core_clk`` setup -0.150 ns on 5
endpoints (TNS -0.464 ns) at ss, hold +0.065 ns at ff (``core_clk``) and +0.084 ns (``ctrl_clk``); 197
pins over the slew limit at ss, the worst 1.41 ns (``_143901_/A2``).

First ECO round, first try (stopped)
------------------------------------

``7_eco1`` (290 s) at ``70111d4``: 148 drivers sized up or split on the extracted slew (18 nets split), 12
cells sized up and one cloned by the setup repair (-0.266 ns to +0.103 ns on placement parasitics of the
changed nets), no hold violation; 858 cells changed, 7,879 free to move, 1,898 nets rewired, 183 nets given
box guides.

Its route (``7_eco1_route``) stood after each iteration at::

    15064 4286 3513 1858 1456 1275 1154 1081 945 922 816 687 626 594 569 510 493 763 563 504
    443 419 410 402 391 666 491 454 424 400 319 304 271 395 344 314 297 261 254 254 254 332
    296 284 237 220 220 216 210 312 281 251 243 233

and was stopped after iteration 54 (1 h 54 min). The router's report after iteration 50 held 281
violations, all shorts on met1 and met2; 275 of them lay between nine nets and the SRAM
``u_predistorter.gen_tap[0].u_table_bank0.u_macro`` (``net15221`` 55, ``net15222`` 39, ``net145`` 37,
``net136`` 35, ``net238`` 34, ``net11891`` 30, ``net13196`` 28, ``net165`` 9, ``net11895`` 8), in the
column x = 880 to 960 um, y = 1,080 to 1,360 um. All nine had box guides: one guide on each of met1 to met4
over the box of their pins, 187 to 566 um wide and 428 to 469 um tall, which covered that macro. The SRAM
blocks met1 and met2 over its whole outline and met3 over most of it, so the router had guides on layers
where no wire may run.

Second try (stopped)
--------------------

At ``26551b7`` the box guides on met1 to met3 left out every global-route cell wholly inside a macro, and met4
kept the whole box. The repair was the same (858 cells changed, 183 nets boxed), and an OpenROAD query of
the guides found none of a boxed net on met1 to met3 more than one global-route cell (6.91 um) inside a
macro. The route stood at::

    29317 4592 4242 2803 2512 2154

and was stopped after iteration 6 (30 min). The report after iteration 5 held 2,154 violations, 1,034 of
them on met4 (the macros' supply pins fill much of met4 over them) and 545 against the same macro, against
1,275 after iteration 6 of the first try.

Third try
---------

At ``7276b3f`` the box leaves out, on every layer, the global-route cells inside a macro by more than
one cell; a box that this would split keeps met4 whole. In this round no box was split (183 nets boxed),
and no guide of a boxed net on met1 to met4 lies more than two cells inside a macro.

The repair (``7_eco1``, 313 s) was the same as in the first two tries. The route stood after each iteration
at::

    18261 3435 2958 1488 1176 1054 930 779 772 745 593 482 482 470 455 339 307 729 114 30
    9 4 4 4 4 4 4 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0

It ended with no violation after iteration 43, in 2 h 5 min (3,415,405 um of wire, 792,315 vias); the
last 16 iterations took about 3.7 minutes each. 60 nets (73 pins) were then over an antenna ratio, and
the first antenna round put in 101 diodes. Its route went from 4,175 violations after the first iteration to
none after 28 (about 26 minutes), and left 3 nets over a ratio; the second round put in 13 diodes, its route
ended with none after 4 iterations, and no net was left over a ratio. Fill, extraction and the reports
followed: on the round's extraction (``reports/eco1_summary.txt``) ``core_clk`` setup +0.045 ns at ss,
hold +0.064 ns (``core_clk``) and +0.080 ns (``ctrl_clk``) at ff, every other clock positive; 0 router
violations and 0 antenna violations (``reports/eco1_figures.txt``).

The stage then stopped on a Tcl error (``eco_route.tcl, 161 invalid command name "&&"``) after its last
command, and make deleted ``7_eco1.odb``. ``flow/eco_route.tcl`` had been changed twice while the stage ran
(an iteration limit, committed and then taken back before it landed; the file ended as it started), and
OpenROAD reads its script as it runs, so the session read lines of a file that had changed under it. The
figures above come from that session and are not from a database that exists. No flow script is to be
edited while a stage that runs it is in flight; edits go to a separate worktree.

Open
----

- The first ECO round's stage (route, antenna rounds, fill, extraction) took 3 h here, and its route cannot
  be resumed inside the stage, so it has to run again from its start (``7_eco1_repaired.odb``, which the
  build keeps) in a session with room for it and the second round. Splitting the stage so that the detailed route writes a
  database before the antenna rounds would let a lost session keep the route.
- The second round's repair and route, finishing, the views, the sign-off run and the release run.
- The AXI nets down the gap east of tap 0 bank 0 are rewired by the round although only one of their cells
  changed, and the incremental global route lengthens them three to eight times; the route spent most of its
  iterations there and over the sine table.

The report after iteration 10 held 593 violations: 201 over the rotator's sine table (x = 700 to 750 um,
y = 550 to 600 um; met1 and met2 between small nets there), and 69 against the same macro, all along its
east edge on met4 (x = 1,036.4 to 1,039.9 um, where its supply ring runs) and its south edge on met3, from
the AXI nets that run down the gap east of it (``net136``, ``net145``, ``net165``, ``net9009``, ``net14067``,
``net14109``, ``net14110``, ``net238``). The guides of the first seven were 593 to 1,139 um long before the
round and 2,036 to 6,148 um after its incremental global route, so they were boxed; ``net238``, a net of a
split, is boxed as every such net is. Each box is a column 62 to 276 um wide and 428 to 580 um tall. From iteration 28 to 42 one short was left, on met1 between ``_069326_`` and
``_069446_`` at (740.8, 582.9) um, over the sine table, among small cells of the table's logic that abut
each other.

