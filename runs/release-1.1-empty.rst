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
==================  =======  ========================================================================

The detailed route stood at 60090, 35450 and 33373 violations after its first three iterations, as in
``layout-1.1-04``.
