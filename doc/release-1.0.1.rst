Release notes, version 1.0.1
============================

Version 1.0.1 of ``maroon_dpd`` is commit ``8167ade``. Its layout, netlist and views are those of version
1.0, built again from an empty ``build/``. It changes how ``make signoff`` and its checks read the build, so
that the release can be signed off from a clean checkout, which version 1.0 could not
(``doc/release-1.0.rst``, ``runs/release-1.0-empty.rst``).

The fix
-------

- One stage list. ``ALL_STAGES`` in the Makefile names the stages that the rules run, and the check of the
  stage logs takes its list from it (``check-no-512-all``, and ``check-no-512-built`` for the planted fault
  ``final_netlist_names_512x32``). A rule whose stage is not in the list stops make, and ``make preflight``
  fails on a list that names a stage no rule runs, so a renamed stage cannot leave a check reading the log of
  an older run.
- Tools before stages. ``flow/tools.txt`` lists every tool and Python module that ``make signoff``, ``make
  ci`` and the planted faults call. ``.ci/run`` installs the missing modules from it, and ``make
  preflight``, the first step of both, stops at once and names anything still missing
  (``runs/preflight-01.rst``).
- No file of an older run is read. Each hand-off view and its work copy is removed before its session
  writes it, the views manifest reads the logs of the named check sessions only, the sign-off folder is
  removed before the command runs, the router's DRC reports are removed before each detailed route,
  ``scan-sim`` builds the final netlist first (the planted fault calls ``scan-sim-built``, which never starts
  the flow), and each stage's time is a file of its own.
- Two planted faults show the new checks failing: ``stage_list_old_eco`` (the one-round ECO names in the stage
  list) and ``tools_module_missing`` (a module that no machine has).

Release run
-----------

At ``8167ade``, in a clean clone in a new folder with an empty ``build/`` and the locked limits beside it, on
the pinned thread counts (``runs/release-1.0.1.rst``):

- ``make signoff SIGNOFF_ARGS=--release``, so that its sign-off step was ``signoff run
  signoff/maroon_dpd.toml --release``: every stage from synthesis to the views, then ``SIGNOFF PASS
  maroon_dpd: 32 passed; not applicable: frozen, levels`` (``faults`` 15 of 15, ``record`` 17 of 17,
  ``rebuilt`` 6 of 6, ``lock`` 2 of 2), and the own checks ``11 passed, 0 failed``, in 14,634 s.
- ``signoff run signoff/maroon_dpd.toml --release`` once more on that build, with its own ``--out``:
  ``SIGNOFF PASS maroon_dpd: 32 passed; not applicable: frozen, levels`` with 15 of 15 faults caught and
  ``record`` 17 of 17 (30 min).

Every stage gave the counts and figures of ``signoff-09``, so the release is reproducible from a clean
checkout.

Figures
-------

=====================================  ================================================================
item                                   figure
=====================================  ================================================================
outline                                2,178.0 x 1,452.0 um, eight 256x32 SRAM macros, no 512x32 instance
core clock at ss_100C_1v60             81.92 MHz target; setup +0.107 ns
hold at ff_n40C_1v95                   +0.076 ns
slew and capacitance                   no pin over either limit at any corner in either mode
clock trees                            every register clock pin at most 113 ps at tt
routing                                met1 to met4; DRC and LVS clean; 0 violations in the router's count;
                                       3,399,962 um of wire, 795,524 vias
antennas                               none over a ratio
power on the workload                  146.4 mW, of it 60.7 mW in the SRAMs
static IR drop                         0.043%
predistorter latency                   12 core cycles (limit 14)
throughput                             2 cycles a DAC sample, 40 cycles an ensemble sample
scan                                   eight chains, 7,510 flops, all flush on the final netlist
verification                           bench 17 of 17, gate-level 24 of 24, coverage 99.9% lines and
                                       98.5% branches, mutants 96.7% and 85.0%
=====================================  ================================================================

Delivered views
---------------

The views are those of version 1.0 (``doc/release-1.0.rst``, Delivered views): ``views/maroon_dpd.lef``,
the Liberty file of each corner and the SDC of each mode. The release run built them again from its own
final database and the sign-off command's ``rebuilt`` check found them equal to the committed set, so they
were not committed again. ``make views`` writes the GDS, the netlists and the SPEFs beside them.

Known limits
------------

Nothing is open under ``signoff/pending``. The limits of version 1.0 stand as ``doc/release-1.0.rst``
(Known limits) gives them: setup keeps 0.107 ns at ss and hold 0.076 ns at ff, the ``ctrl_clk`` tree
arrives 0.419 ns after ``core_clk``'s mean at ss, the rtl check is not a full proof (1,246 of 23,713
compare points on random cycles), and the verification plan's items not covered remain. In addition:

- A release run from empty takes about four hours on ten threads, and ``make signoff`` runs its steps one
  after another.
- The congestion picture in the README is of the global route of ``signoff-06``. It was not drawn again from
  the release run.
- CI runs for 27 to 34 minutes against an aim of 20.
