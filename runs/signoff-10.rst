signoff-10: make signoff of a86980a on the build of layout-1.1-07, sign-off with --record
=========================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``a86980a`` (the views of 1.1), its ``build/``
the build of ``layout-1.1-07``. Every stage and the views were taken as built (content stamps unchanged),
so the run was the sign-off command and the own checks, on ten threads. The first two ECO rounds of that
build come from earlier scripts (``runs/layout-1.1-07.rst``, Stamps), so this is not a run from empty.

The machine that held the build was replaced before the run's report, its renewed ``runs/signoff.csv`` and
the last own checks' results were committed. The build, the report and the log are gone. What stands below
was read off the run's output while it ran; nothing else of the run is kept.

Sign-off
--------

::

    SIGNOFF PASS maroon_dpd: 31 passed; not applicable: frozen, levels, record

``drc`` took 2,295 s. ``faults`` 11 of 11 (the release-only faults are not planted without
``--release``), ``rebuilt`` 6 of 6 (the committed views equal the build's), ``bench`` 17 of 17,
``gatesim`` 24 of 24, ``lvs`` and ``rtl`` passed; the ``rtl`` comparison rests 1,245 of 23,752 compare
points on random cycles (the check's note). Coverage 99.9% of lines and 98.5% of branches, mutants 96.7%
and 90.0%.

The main figures of the run (those that ``record`` writes to ``runs/signoff.csv``), as printed::

    synth_cells=1.0541e+05 die_area_um2=3.1625e+06 cell_area_um2=7.9302e+05 wire_length_um=3.4073e+06
    power_mw=146.65 setup_slack_ns=0.046853 hold_slack_ns=0.046392 timed_endpoints=38198

Setup at sign-off (+0.047 ns at ss) is 6 ps under the flow's extraction (+0.053 ns), and hold (+0.046 ns
at ff) 13 ps under it (+0.059 ns). The IR drop, the SRAMs' share of the power, the clock slew and the port
skew figures were not read before the machine was replaced.

Own checks
----------

Read before the machine was replaced:

- ``scan-sim`` PASS: 8 chains of 1,177, 1,177, 1,178, 1,177, 1,177, 1,178, 232 and 224 flops (7,520), 214 s.
- ``reset-x`` PASS; ``latency`` PASS, 12 core cycles.
- ``check-utilization`` PASS: 48.10% at the floorplan, 56.34% with the final cell area.
- ``check-clocks`` in the functional mode PASS at the three corners: mean register arrivals at ss 4.276 ns
  (``core_clk``) and 4.459 ns (``ctrl_clk``); the worst sink slew at tt 0.104 ns (``core_clk``) and
  0.127 ns (``ctrl_clk``).

Not read: ``check-clocks`` in the shift mode, ``check-floorplan``, ``check-no-512-all`` and the
port-distance report, which were still to run, and the summary line of the own checks.

Open
----

- ``runs/signoff.csv`` still holds the figures of ``release-1.0.1``; the run's renewed file was lost with
  the build.
- The release run from a clean checkout with an empty ``build/`` (``make signoff SIGNOFF_ARGS=--release``).
