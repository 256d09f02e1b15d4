release-1.1-empty: make signoff of a86980a from an empty build
===============================================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``a86980a`` with an empty ``build/``, the
locked limits beside it, on the pinned thread counts (8 for synthesis to placement, 10 for the backend and
the sign-off command, 14 for the detailed route and the ECO routes), on a new machine of the same kind as
the one of ``layout-1.1-01`` to ``signoff-10``. It started at 01:04 UTC on 2026-12-30, before any other run
of the session, after ``python3 -m pip install pytest`` (the one module of ``flow/tools.txt`` that the new
machine lacked; the first start stopped in ``make preflight`` on it).

Stages
------

==================  =======  ========================================================================
stage               seconds  result
==================  =======  ========================================================================
synthesis           183      105,421 cells, as in ``layout-1.1-01`` to ``-04``
scan, floorplan,    12, 5,   2,178.0 x 1,452.0 um, 48.10% of the free area, as before
power grid          11
placement           2,257    128,017 cells, 761,699.3 um2; core_clk WNS -0.105 ns (3 endpoints, TNS
                             -0.260 ns), as in ``layout-1.1-04`` (2,428 s there)
clock trees         572      core_clk setup +0.095 ns at ss, hold +0.034 ns at ff (placement
                             parasitics, the stage's report)
shift hold          86
global route        1,048    core_clk setup -0.242 ns on 11 endpoints (TNS -0.841 ns) at ss, hold
                             +0.086 ns (core_clk) and +0.084 ns (ctrl_clk) at ff, as in
                             ``layout-1.1-04`` (1,152 s there)
detailed route      9,118    0 violations after 29 iterations; 3,410,180 um, 790,620 vias, as in
                             ``layout-1.1-04`` (8,456 s there)
fill                308      core_clk setup -0.150 ns on 5 endpoints (TNS -0.464 ns) at ss, hold
                             +0.065 ns (core_clk) and +0.084 ns (ctrl_clk) at ff on the flow's
                             extraction, as in ``layout-1.1-05``
ECO round 1,        301      148 drivers sized up or split on the extracted slew (18 nets split); 858
repair                       cells changed, 7,879 free to move, 1,898 nets rewired, 183 given box
                             guides, in one attempt: the figures of the round as the scripts of
                             ``60242c7`` built it (``layout-1.1-05``, third try)
==================  =======  ========================================================================

The detailed route stood after each iteration at::

    60090 35450 33373 8123 2754 1686 1228 1020 925 774 470 470 389 388 388
    307 290 78 65 60 60 20 20 20 20 14 11 11 0

as in ``layout-1.1-04``. Iterations 11 to 16 each ran on one thread (the router's cpu time equal to its
elapsed time), 44 minutes in all, while the first four took 38 minutes on fourteen.

ECO round 1, route (stopped)
----------------------------

``7_eco1_route`` stood after each iteration at::

    18261 3435 2958 1488 1176 1054 930 779 772 745 593 482 482 470

the first fourteen figures of ``layout-1.1-06``, where the route ended with no violation after iteration 43
in 10,089 s with its antenna rounds, fill and extraction. It was stopped at 06:12 UTC, 72 minutes in, so
that the session could end between runs; ``layout-1.1-06`` puts its end about 95 minutes further on. No
``7_eco1.odb`` was written, and the build keeps ``7_eco1_repaired.odb``.

Time
----

From the start to the first round's repair: 13,901 s of stages (3 h 52 min). The stages still to run took
17,581 s in ``layout-1.1-06`` and ``-07`` and ``release-1.0.1`` (first round's route 10,089 s, second round
557 s and 4,730 s, third round 146 s and 1,237 s, finish 52 s, views 770 s in ``release-1.0.1``), and the
sign-off command's ``drc`` alone took 2,295 s in ``signoff-10``. The run from empty so needs over nine and
a half hours before its own checks, more than a session's eight.

Open
----

- The rest of the run: the first round's route onwards, the views, the sign-off command with the release
  bars and the own checks. ``make signoff SIGNOFF_ARGS=--release`` in the same clone starts again at the
  first round's route if the build is kept; otherwise the run starts again from empty.
- The first round's route, and the second round, have not run with the current scripts.
