release-1.0-empty: make signoff of version 1.0 from an empty build
===================================================================

``make signoff`` in a clean checkout of ``e7893e3`` (documents only since version 1.0, ``1d27736``) with an
empty ``build/``, the locked limits beside it, on ten threads. It took 18,905 s (5 h 15 min) and ended in
``SIGNOFF FAIL``, so version 1.0 is not signed off from a clean checkout.

Stage times
-----------

========================  =======
stage                     seconds
========================  =======
synthesis                 134
placement                 2,170
clock trees, shift hold   401, 52
global route              568
detailed route            4,309
fill                      232
ECO round 1, its route    195, 4,452
ECO round 2, its route    161, 2,423
finish                    34
sign-off command to DRC   1,914
========================  =======

Every stage gave the figures of ``signoff-09``: 128,144 placed cells, ECO round 1 with 932 cells changed,
1,909 nets rewired, 30 nets split and 182 given box guides, round 2 with 120, 234, 3 and 49, setup
+0.107 ns at ss, hold +0.076 ns at ff and 146.36 mW. ``record`` passed 17 of 17, ``rebuilt`` 6 of 6 and
``lock`` 2 of 2, and the own checks gave their recorded results. The flow is reproducible from empty.

What failed
-----------

The run ended ``10 passed, 1 failed`` with::

    SIGNOFF FAIL maroon_dpd (not signed off): 31 passed; failed: faults

Two planted faults stopped with "the command fails without the fault":

- ``final_netlist_names_512x32``. Its command named the stage logs ``7_eco`` and ``7_eco_route``, which
  the flow has not written since the ECO became two rounds (``7_eco1``, ``7_eco1_route``, ``7_eco2``,
  ``7_eco2_route``), and ``check_no_512.sh`` fails on a missing log. The builds of the release runs of
  ``signoff-09`` still held those logs from older runs, so the entry passed there while it read stale logs
  in place of the current ones.
- ``lms_step_sign``. The machine had no pytest (``No module named pytest``), and ``make signoff`` ran five
  hours of stages before the planted fault that needs it.

``signoff run signoff/maroon_dpd.toml --release`` on the same build, with pytest installed, ended in
``SIGNOFF FAIL`` on ``faults`` too: 12 of 13 caught, ``final_netlist_names_512x32`` stopped as above.

Fix
---

Commits ``2a44033`` and ``8167ade`` (``runs/preflight-01.rst``):

- One stage list. ``ALL_STAGES`` in the Makefile is the list of the stages that the rules run. A rule
  whose stage is not in it stops make, and ``make preflight`` fails when the list names a stage that no rule
  runs or leaves one out. The check of the stage logs takes its list from it in ``check-no-512-all`` and in
  the new ``check-no-512-built``, which the planted fault now calls.
- Tools first. ``flow/tools.txt`` lists every tool and Python module that ``make signoff``, ``make ci`` and
  the planted faults call. ``.ci/run`` installs the missing modules from it, and ``make preflight``, the
  first step of both, stops at once and names anything still missing.
- Files of older runs. Every other read of a built file in ``make signoff``, the own checks, the planted
  faults and the sign-off configuration was looked through for a file that the current flow no longer
  writes or that an older run could leave. Found and changed: each hand-off view and its work copy is
  removed before its session writes it again, so a failing session leaves no view of an older run for
  ``rebuilt`` to compare; the views manifest reads the logs of the named check sessions and fails on a
  missing one, in place of every log in the folder; the sign-off folder is removed before the command
  runs, so ``check-no-512-all`` never reads an older report; the router's DRC reports are removed before
  each detailed route, so the route figures count only that route; ``scan-sim`` builds the final netlist
  first when it reads it (the planted fault calls ``scan-sim-built``, which reads the netlist as it stands
  and never starts the flow in the fault's copy); each stage's time is a file of its own in ``reports/stage_times/``, in place of
  lines appended over every run.
- Two new planted faults show the new checks failing: a stage list with the one-round ECO names, and a
  tool list that names a module that no machine has.
