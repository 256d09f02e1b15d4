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
==================  =======  ========================================================================
