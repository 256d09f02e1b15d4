release-1.0.1: make signoff of 8167ade from an empty build
============================================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``8167ade`` with an empty ``build/`` in a new
folder, the locked limits beside it, started before any other run of the session, on the pinned thread
counts (8 for synthesis to placement, 10 for the backend and the sign-off command). The sign-off command
inside it was therefore ``signoff run signoff/maroon_dpd.toml -j 10 --release``. It took 14,634 s
(4 h 4 min; 14,635 s of wall time from 19:13:47 to 23:17:42 UTC). A second ``signoff run
signoff/maroon_dpd.toml --release`` on the same build, with its own ``--out``, followed (below).

A first start at ``2a44033``, in another new folder, was stopped four minutes in, during placement. That
commit ran the own checks beside the sign-off command, and two make sessions side by side rewrite the same
content stamps at once, which can mark every stage out of date. ``8167ade`` runs the steps one after another,
and the run above started again from an empty ``build/``.

Result::

    SIGNOFF PASS maroon_dpd: 32 passed; not applicable: frozen, levels
    11 passed, 0 failed

Stages
------

==================================  =======  ==========================================================
stage                               seconds  result
==================================  =======  ==========================================================
synthesis                           101      105,666 cells
scan, floorplan, power grid         12
placement                           1,722
clock trees, shift hold             354, 47
global route                        469
detailed route                      3,417    0 router violations; setup -0.239 ns on 7 endpoints at ss
                                             (flow extraction), 44 nets over an antenna ratio, as in
                                             ``signoff-06``
fill                                150
ECO round 1, repair                 151      932 cells changed, 1,909 nets rewired, 30 split, 182 boxed
ECO round 1, route                  3,290    0 router violations; antennas 47, 4, 0
ECO round 2, repair                 151      120 cells changed, 234 nets rewired, 3 split, 49 boxed
ECO round 2, route                  1,748    0 router violations; antennas 6, 0; setup +0.108 ns at ss
finish                              29
views                               770      LEF, three Liberty files, two SDCs, each checked
sign-off command                    1,775    with 15 planted faults
own checks                          457      scan-sim 209 s
==================================  =======  ==========================================================

Every stage gave the counts of ``signoff-09`` and of ``release-1.0-empty``. The views equal the committed
set (``rebuilt`` 6 of 6), so the views of 1.0 stand.

Sign-off
--------

Every check passed: ``lock`` 2 of 2, ``rebuilt`` 6 of 6, ``design`` 14 of 14, ``bench`` 17 of 17, ``slack``
42 of 42, ``electrical`` 19 of 19, ``clocks`` 22 of 22, ``antenna``, ``routing``, ``drc`` 3 of 3, ``lvs``
10 of 10, ``equiv``, ``rtl``, ``gatesim`` 24 of 24, ``coverage``, ``mutants``, ``power``, ``ir``,
``faults`` 15 of 15 (the four release-only ones and the two new ones among them) and ``record`` 17 of 17.
The figures that ``record`` compares with ``runs/signoff.csv``::

    bench_cycles_per_ensemble_sample=40 bench_cycles_per_dac_sample=2 synth_cells=1.0567e+05
    die_area_um2=3.1625e+06 core_area_um2=3.1188e+06 cell_area_um2=7.9619e+05 wire_length_um=3.4e+06
    power_mw=146.36 period_ns=12.207 setup_slack_ns=0.10738 hold_slack_ns=0.076417 timed_endpoints=38299
    exceptions=17 excepted_endpoints=176 max_delays_ns=12.207

Notes of the command: the rtl check is not a full proof (1,246 of 23,713 compare points rest on 20,000
random cycles) and compares with ``scan_en`` and ``test_mode`` low; the SRAMs are black boxes in DRC and
LVS; DRC density was not checked; the fault copies lack 45 built files of over 1 MB (a fault's ``needs``
adds those it reads).

Own checks
----------

=====================  ==================================================================================
check                  result
=====================  ==================================================================================
scan-sim               8 chains (1,176/1,177 core, 227 ctrl, 224 fb), 7,510 flops, 1,433 shift cycles
reset-x                2 runs, 1,400 samples after reset, 82 output bits, no unknown bit
latency                12 cycles, limit 14
check-utilization      0.4814 of the free area, final cell area 0.5656 of it
check-clocks           6 sessions; at ss core_clk mean 4.150 ns, skew 0.576 ns; ctrl_clk 4.569 ns
check-floorplan        die, keep-outs, macro rows, pin sides, eight chains on their clocks, layers
check-no-512-all       pass, on the 15 stage logs of ``ALL_STAGES`` and the sign-off folder
port-distance          largest nearest-cell distance 155.5 um west, 16.6 um east, 440.4 um north
=====================  ==================================================================================

Second release run
------------------

``signoff run signoff/maroon_dpd.toml --release -j 10 --out build/signoff/release`` on the same build, from
23:21:58 to 23:52:22 UTC (30 min)::

    PASS  faults       15 of 15 items passed, 414 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS maroon_dpd: 32 passed; not applicable: frozen, levels

It gave the same figures. Its rtl check left 783 of 23,713 compare points on random cycles, where the first
run left 1,246; both passed.
