signoff-08: make signoff of 344b134 (slew repair on the extracted wires), sign-off with --record at 0b7b52f
==========================================================================================================

Two clean clones ran on ten backend threads, one after the other, on one ``build/`` that started as a copy of
the build of ``signoff-06``:

- ``make signoff`` in a clone of ``344b134``, which changes only the ECO (``flow/eco.tcl``,
  ``flow/eco_fixes.tcl``, the Makefile's ECO inputs; ``runs/eco-04.rst``). It took synthesis through fill as
  built (their input digests are unchanged: stages before the trees from the clean ``6c48bb4`` build, trees
  to fill from the clean ``7a5654d`` route), ran both ECO rounds, the finishing stage and the views, and was
  stopped when its sign-off step began, since the committed views were still those of ``signoff-06``.
- ``make signoff SIGNOFF_ARGS=--record`` in a clone of ``0b7b52f``, which commits those views and renews
  ``signoff/pending``. It took every stage and the views as built and ran the sign-off command and the own
  checks.

The release bars then ran on the same build at ``8768c67`` (this run's ``runs/signoff.csv`` committed).

Stages
------

============================  =========  ==============================================================
stage                         seconds    result
============================  =========  ==============================================================
synthesis to fill             (as built) as in ``signoff-06``
ECO round 1, repair           139        130 drivers sized up and 30 nets split on the extracted slew;
                                         932 cells changed, 1,909 nets rewired, 163 given box guides
ECO round 1, route            5,002      one attempt, 0 router violations; antennas 54, 3, 0 in two rounds
ECO round 2, repair           118        16 drivers sized up, 3 nets split; 99 cells changed, 209 nets
                                         rewired, 42 given box guides
ECO round 2, route            4,773      one attempt, 0 router violations; antennas 6, 1, 0 in two rounds
finish                        27
views                         about 400  LEF, three Liberty files and two SDCs, each checked
============================  =========  ==============================================================

On the flow's extraction after each round (not sign-off's): round 1, 78 slew violator lines at ss, worst
1.83 ns, no capacitance pin, setup +0.088 ns; round 2, 6 lines, worst 1.26 ns, setup +0.112 ns at ss, hold
+0.069 ns at ff.

Sign-off
--------

::

    SIGNOFF OPEN maroon_dpd (not signed off): 29 passed; open: electrical; not applicable: lock, frozen,
    levels, record

Every check but ``electrical`` passes: slack (42 of 42 items; setup +0.111 ns at ss in function, hold
+0.070 ns at ff), clocks (22 of 22), ``rebuilt`` (the committed LEF, three Liberty files and two SDCs equal
the build's), antenna, routing, DRC, LVS, equivalence, RTL against the final netlist, gate-level simulation
(24 runs), coverage, mutants, crossings, power, IR drop and the nine planted faults. ``electrical`` is open
under its row at ss only, in both modes: 6 pins over 1 ns of slew, worst ``_184532_/B`` 1.271 ns (the flow's
extraction read 1.26 ns), all loads of ``net15346``; no pin over capacitance (``signoff-06``: 94 slew pins,
worst 1.670 ns, and 2 capacitance pins). ``runs/signoff.csv`` is this run's record (``record`` wrote it and
so compared nothing). The worst path of each check, mode and corner is in
``runs/signoff-08-worst-paths.txt`` (``flow/worst_paths.py``), and the clock insertion delay and skew of each
mode and corner in ``runs/signoff-08-clocks.txt``.

Figures: 796,186 um2 of cells, 3,403,331 um of wire, 795,347 vias, 0 router violations and 0 DRC
violations, 146.4 mW on the workload, 0.043% static drop (0.77 mV).

``net15346`` runs from ``wire15347``, a ``buf_16`` of the placement in the port band at the top of the AXI
gap, to five gates and a diode in the channel about 450 um below, across some 290 um; the second ECO round
split it with a ``buf_16`` halfway, which the legalization put at the gap's foot. Its routed output net was
not inspected. The class has now had three full ECO forms, each from a report line (``signoff-04``: one round,
114 pins; ``signoff-06``: two rounds, port cells kept, 94 pins and 2 capacitance pins; ``signoff-08``: slew
repair on the extracted wires and box guides, 6 pins), and stays in ``signoff/pending`` with this figure.

Own checks
----------

``make signoff`` ended with ``11 passed, 0 failed``: finish, views, the sign-off run (``SIGNOFF OPEN`` exits
with 0), ``scan-sim`` (all eight chains flush, 162 s), ``reset-x``, ``latency`` (12 cycles),
``check-utilization`` (0.4814, 0.5655 with the final cell area), ``check-clocks`` (all six sessions),
``check-floorplan``, ``check-no-512-all`` and the port-distance report (largest nearest-cell distance
155.5 um west, 16.6 um east, 440.4 um north, as in ``signoff-06``). Mean arrival, skew and worst sink slew in
ns at ss: ``core_clk`` 4.149/0.576/0.179, ``ctrl_clk`` 4.639/0.455/0.153, ``fb_clk`` 2.196/0.285/0.115; at tt
2.338/0.302/0.114, 2.482/0.243/0.093, 1.245/0.168/0.073; at ff 1.554/0.191/0.084, 1.601/0.155/0.067,
0.828/0.108/0.053. After routing the ``ctrl_clk`` tree arrives 0.490 ns after ``core_clk``'s mean at ss and
0.047 ns after it at ff (``signoff-06``: 0.525 and 0.059 ns); port-register skew passes.

Release bars
------------

``signoff run signoff/maroon_dpd.toml --release -j 10`` in a clean clone of ``8768c67`` on the same build,
with its own ``--out`` (1,657 s)::

    SIGNOFF FAIL maroon_dpd (not signed off): 30 passed; failed: electrical; not applicable: lock, frozen,
    levels

Every planted fault was caught (13 of 13, the four release-only faults among them; the ECO now takes its
``dont_touch`` marks off before it writes its database, as its logs print: 287 cells and nets in each round), ``record``
compared the figures with ``runs/signoff.csv`` (17 of 17), and only the open ``electrical`` fails the
release bars.
