signoff-09: make signoff of d2b1c1e (box guides on both nets of each slew split), sign-off with --record at ca38aea
===================================================================================================================

Two clean clones ran on ten backend threads, one after the other, on one ``build/`` that started as a copy of
the build of ``signoff-08``:

- ``make finish views`` in a clone of ``d2b1c1e``, which changes only the ECO's box guides
  (``flow/eco_fixes.tcl``; ``runs/eco-05.rst``). It took synthesis through fill as built (their input
  digests are unchanged: stages before the trees from the clean ``6c48bb4`` build, trees to fill from the
  clean ``7a5654d`` route), ran both ECO rounds, the finishing stage and the views (94 min in all).
- ``make signoff SIGNOFF_ARGS=--record`` in a clone of ``ca38aea``, which commits those views and empties
  ``signoff/pending``. It took every stage and the views as built and ran the sign-off command and the own
  checks (30 min).

Before ``ca38aea``, ``signoff run signoff/maroon_dpd.toml --only electrical`` on that build, with its own
``--out``, passed every item but the pending row, which it failed as stale ("nothing fails under the pending
row"); the row was then removed.

Stages
------

============================  =========  ==============================================================
stage                         seconds    result
============================  =========  ==============================================================
synthesis to fill             (as built) as in ``signoff-08``
ECO round 1, repair           135        130 drivers sized up and 30 nets split on the extracted slew;
                                         932 cells changed, 1,909 nets rewired, 182 given box guides
ECO round 1, route            3,099      one attempt, 0 router violations; antennas 47, 4, 0 in two rounds
ECO round 2, repair           132        15 drivers sized up, 3 nets split; 120 cells changed, 234 nets
                                         rewired, 49 given box guides
ECO round 2, route            1,587      one attempt, 0 router violations; antennas 6, 0 in one round
finish                        24
views                         about 360  LEF, three Liberty files and two SDCs, each checked
============================  =========  ==============================================================

On the flow's extraction after each round (not sign-off's): round 1, 82 slew violator lines at ss, worst
1.75 ns, no capacitance pin, setup +0.042 ns; round 2, no violator, worst slew 0.85 ns, setup +0.108 ns at
ss, hold +0.065 ns at ff.

Sign-off
--------

::

    SIGNOFF PASS maroon_dpd: 30 passed; not applicable: lock, frozen, levels, record

Every check passes: electrical (19 of 19 items; ``signoff-08``: 6 slew pins at ss, worst 1.271 ns), slack
(42 of 42; setup +0.107 ns at ss in function, hold +0.076 ns at ff), clocks (22 of 22), ``rebuilt`` (the
committed LEF, three Liberty files and two SDCs equal the build's), antenna, routing, DRC, LVS, equivalence,
RTL against the final netlist, gate-level simulation (24 runs), coverage, mutants, crossings, power, IR drop,
goals and the nine planted faults. ``runs/signoff.csv`` is this run's record (``record`` wrote it and so
compared nothing). The worst path of each check, mode and corner is in ``runs/signoff-09-worst-paths.txt``
(``flow/worst_paths.py``), and the clock insertion delay and skew of each mode and corner in
``runs/signoff-09-clocks.txt``.

Figures: 796,189 um2 of cells, 3,399,962 um of wire, 795,524 vias, 0 router violations and 0 DRC
violations, 146.4 mW on the workload, 0.043% static drop (0.77 mV); clock slew at tt at most 113.3 ps; port
register skew at most 0.253 ns.

Own checks
----------

``make signoff`` ended with ``11 passed, 0 failed``: finish, views, the sign-off run, ``scan-sim`` (all
eight chains flush, 150 s), ``reset-x``, ``latency`` (12 cycles), ``check-utilization`` (0.4814, 0.5656 with
the final cell area), ``check-clocks`` (all six sessions), ``check-floorplan``, ``check-no-512-all`` and the
port-distance report (largest nearest-cell distance 155.5 um west, 16.6 um east, 440.4 um north, as in
``signoff-08``). Mean arrival, skew and worst sink slew in ns at ss: ``core_clk`` 4.150/0.576/0.178,
``ctrl_clk`` 4.569/0.416/0.154, ``fb_clk`` 2.198/0.284/0.115; at tt 2.339/0.302/0.113, 2.444/0.221/0.094,
1.246/0.168/0.073; at ff 1.555/0.191/0.084, 1.582/0.142/0.067, 0.829/0.108/0.053. After routing the
``ctrl_clk`` tree arrives 0.419 ns after ``core_clk``'s mean at ss and 0.027 ns after it at ff
(``signoff-08``: 0.490 and 0.047 ns); port-register skew passes.

Release 1.0 at 1d27736
----------------------

``1d27736`` commits this run's ``runs/signoff.csv``, its worst paths, clock tables and layout picture; it is
the release commit of version 1.0. Two clean clones of it ran side by side on ten threads each, on copies of
the same build:

- ``make signoff`` (32 min 44 s), which took every stage and the views as built::

      SIGNOFF PASS maroon_dpd: 31 passed; not applicable: lock, frozen, levels

  ``record`` compared the figures with ``runs/signoff.csv`` (17 of 17), and the own checks ended with
  ``11 passed, 0 failed``.
- ``signoff run signoff/maroon_dpd.toml --release -j 10 --out build/signoff_release`` (29 min 54 s)::

      SIGNOFF PASS maroon_dpd: 31 passed; not applicable: lock, frozen, levels

  Every planted fault was caught (13 of 13, the four release-only faults among them), and ``record``
  compared 17 of 17.

Neither clone sits beside the locked limits, so both report ``lock`` as not applicable; ``signoff run
signoff/maroon_dpd.toml --only lock`` in the project's working checkout at ``1d27736`` passed (2 of 2
items).

After ``f7e3ed0`` (documents only since ``1d27736``), ``make signoff`` in a clean clone of it on the same
build again ended in ``SIGNOFF PASS maroon_dpd: 31 passed; not applicable: lock, frozen, levels`` (``record``
17 of 17) and ``11 passed, 0 failed`` (32 min 18 s), while ``.ci/run`` ran beside it in another clean clone
with an empty HOME: ``9 passed, 0 failed`` in 1,898 s.
