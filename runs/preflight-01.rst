preflight-01: make signoff stops before its first stage on a missing module
=============================================================================

``make preflight`` (``flow/preflight.sh``) checks every tool and Python module of ``flow/tools.txt`` and
that ``ALL_STAGES`` names exactly the stages that the Makefile's rules run. ``make signoff`` and ``make ci``
run it first.

It was run at ``2a44033`` on a machine without pytest, before ``.ci/run`` or anything else had installed
it, with no ``build/``::

    $ make signoff
    bash flow/preflight.sh "1_synth 2_scan 3_floorplan 4_pdn 5_place 6_cts 6_cts_shift 7_global_route 7_route 7_fill 7_eco1 7_eco1_route 7_eco2 7_eco2_route 8_finish"
    PREFLIGHT FAIL: missing Python module pytest (python3 is /root/.pyenv/shims/python3)
    PREFLIGHT FAIL: 1 missing or inconsistent
    make[1]: *** [Makefile:276: preflight] Error 1
    make signoff: stopped before the first stage, see above
    make: *** [Makefile:303: signoff] Error 1

No stage started and no ``build/`` was made. With pytest installed the same command printed::

    PREFLIGHT PASS: 16 tools and modules present, 15 stages listed as the rules run them

The stage-list half was seen to fail on the one-round ECO names in a scratch clone, as the planted fault
``stage_list_old_eco`` plants it::

    PREFLIGHT FAIL: stage list names 7_eco, which no rule of Makefile runs
    PREFLIGHT FAIL: stage list names 7_eco_route, which no rule of Makefile runs
    PREFLIGHT FAIL: Makefile runs stage 7_eco1, which the stage list leaves out

and the guard in the stage rule stops make on a stage outside the list
(``make -n build/maroon_dpd/1_synth.v ALL_STAGES=2_scan``)::

    Makefile:81: *** stage 1_synth is not in ALL_STAGES.  Stop.
