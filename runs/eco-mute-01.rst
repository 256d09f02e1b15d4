eco-mute-01: layout stages of the DAC mute ECO
==============================================

The layout stages of ``mk/eco.mk`` (doc/eco_mute.rst) ran first on a copy of ``7_route.odb`` of the 1.0.1
release run, the routed and filled database before its timing ECO, and then on a copy of that run's final
database, the ECO's real start, once it was built. Both runs used at most three threads. Every figure is the
flow's own unless sign-off is named. The ECO is not routed yet, so nothing here is signed off.

::

    make eco-mute-route ECO_MUTE_START=build/start/7_route.odb ECO_MUTE_RELEASED_NETLIST=build/start/1_synth.v
    make eco-mute-global-route ECO_MUTE_START=build/start/8_final.odb ECO_MUTE_RELEASED_NETLIST=build/start/1_synth.v

Patch, placement and scan
-------------------------

===================================  =================================  ==================================
figure                               ``7_route`` start                  ``8_final`` start
===================================  =================================  ==================================
patch: cells added, swept            1,481, 1,152                       1,481, 1,153
patch: nets of the start rewired     600                                600
copied reset cells swept             5                                  5
cells legalized, neighbours free     1,476, 6,502                       1,476, 6,488
cells locked                         108,489                            108,680
largest move                         24.7 um                            33.6 um
start cells moved                    608                                617
``cfg_mute`` chain (ctrl_clk)        6, 228 flops                       6, 228 flops
``mute_seen`` chain (core_clk)       3, 1,178 flops                     4, 1,177 flops
shift hold delay cells               0                                  0
nets rerouted, box guides            3,009, 1,049                       3,032, 1,050
stage times (place, scan, route)     18 s, 84 s, 396 s                  19 s, 89 s, 433 s
===================================  =================================  ==================================

On the final database ``cfg_mute`` went between ``cmd_abort`` (54.4 um) and ``cmd_adapt`` (78.2 um) on
chain 6, and ``mute_seen`` between ``mu_shift[0]`` (38.1 um) and ``term_high_ii[18]`` (62.9 um) on chain 4,
whose band holds its height of 847.3 um (839.1 um on the other start, in chain 3's band). The other chains
keep their lengths (1,176 or 1,177 core flops, 224 on ``fb_clk``). Both flops found a leaf with room, so no
leaf buffer was added, and both resets moved to the existing tree (``reports/place.txt``).

Shift-mode hold on the changed links of the final database, placement parasitics (``reports/scan.txt``)::

    shift hold after  cfg_mute$_DFFE_PN0P_/SCD                      ss_100C_1v60   1.081 ns  ff_n40C_1v95   0.332 ns
    shift hold after  cmd_adapt$_DFFE_PN0P_/SCD                     ss_100C_1v60   2.022 ns  ff_n40C_1v95   0.652 ns
    shift hold after  u_adapt_engine.mute_seen$_DFF_PN0_/SCD        ss_100C_1v60   1.132 ns  ff_n40C_1v95   0.325 ns
    shift hold after  u_adapt_engine.term_high_ii\[18\]$_DFFE_PN0P_/SCD ss_100C_1v60   2.688 ns  ff_n40C_1v95   0.879 ns

Every link is above the 0.1 ns margin at both corners, so no delay cell went in.

Incremental global route
------------------------

A probe of the first version marked the changed nets by taking a pin off after
``global_route -start_incremental`` and putting it back, and the router printed ``rerouting 0 nets``: it
reroutes a net only if its pins differ from those that it read when it started. The pin is now taken off
before the router starts.

On a routed database the existing wires count against the router's capacity. The final database's run
ended with a total overflow of 3,576 and 616,784 um of guides for its 3,032 nets, where the 3,009 nets of a
probe on the release's global-route database, which holds no wires, took 295,106 um with no overflow. The first start on ``7_route`` boxed only 294
nets, none of them new, because a new net had no length before the route. A new net now counts its pins'
half-perimeter as that length, and 1,049 nets got box guides; the largest detours were ``net11976`` (303.6 um
of guides before, 7,022.4 um after) and ``net135`` (1,117.8 um to 6,780.0 um).

Detailed route on the ``7_route`` start
---------------------------------------

``flow/eco_route.tcl`` on three threads. Pin access took 9 minutes, and the first iteration ended with::

    [INFO DRT-0199]   Number of violations = 37695.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   2849      0   1574      0    516      0    114
    Short                0      0  17551    203   8976    195   2415     72    894

=========  ==========  ============
iteration  violations  time
=========  ==========  ============
0          37,695      12 min
1          25,252      14 min
2          21,304      about 13 min
3          20,093      about 18 min
=========  ==========  ============

The route was stopped in its fourth iteration (about 19,800 violations at 60%), since it would not have
ended, with its antenna rounds, fill and extraction, in the time left; its logs are kept in
``build/eco_mute_runs/route_7_route``. The 1.0 timing ECO's routes of 1,909 nets ended with no violation
(``eco-05``). Which objects the shorts join was not traced: the router writes its violation report from the
fifth iteration on.

Detailed route on the final database
------------------------------------

The same route of the final database's 3,032 nets, on three threads from 23:08 UTC, took 9 minutes of pin
access and ended its first iteration with 41,242 violations (19,763 met1 and 10,186 met2 shorts, 2,981 met1
spacing), its second with 28,627 and its third with 23,581, about 14 minutes each. It was stopped in its fourth
iteration at the end of the run's time, and its log is ``build/eco_mute/logs/route.log``.

Timing of the patch's paths
---------------------------

``make eco-mute-timing`` on the final database's scan stage with placement parasitics (no SPEF exists
before the route), worst slack of each group in ns:

=================================  ========  =======  ========  =======
group                              ss setup  ss hold  ff setup  ff hold
=================================  ========  =======  ========  =======
``cfg_mute`` to ``mute_seen``      8.697     1.421    10.812    0.239
``mute_seen`` to DAC registers     3.408     4.473    8.905     1.497
=================================  ========  =======  ========  =======

In shift the same two groups gave 36.490 and 31.201 ns of setup at ss, and the four scan links the hold
figures above. The abort group then took ``mute_seen`` too and printed the same figures as the crossing into
it; it now leaves ``mute_seen`` out and has not run since. None of these figures rests on an extraction.

Change lists and the frozen check
---------------------------------

``eco/mute_changes.py`` compared the global-routed patch of the final database with the start, cell by
cell: 1,476 added, 1,153 removed, 617 moved. The frozen check of the sign-off command, run with that database
as ``odb``, failed on its first try::

    FAIL  frozen       6 of 7 items passed, 105 s
            fail listed: 1581 frozen.except names that match no change: ANTENNA_1132, ANTENNA_114, ...

The check leaves antenna diodes out (7 removed and 100 moved ones), and an added cell changes no kept key
unless it is on the clock tree. With the lists made the same way, and except naming the 1,146 removed and
517 moved cells and the two new flops::

    PASS  frozen       7 of 7 items passed, 88 s
            note: placement: frozen.except allows 1663 changes
            note: clock_tree: frozen.except allows 2 changes

and sign-off's figures were cells_added 1476, cells_removed 1146, cells_resized 0, cells_moved 517,
nets_rerouted 2702. The picture of the changed cells on that database (added in red, moved in yellow):

.. image:: eco-mute-01-changes.png

Checks seen to fail
-------------------

Each checking script of the ECO was run once on a bad input and stopped with a non-zero status:

- ``eco/mute_timing.tcl`` on the start's global-route database, which lacks the new flops::

      Error: mute_timing.tcl, 41 mute_timing: the database lacks cfg_mute$_DFFE_PN0P_, u_adapt_engine.mute_seen$_DFF_PN0_ or the DAC registers

- ``eco/mute_changes.py`` on a cell list line without its kind::

      mute_changes: final.txt line 1 is not 'name master x y orient status kind': 'a sky130_fd_sc_hd__inv_1 0 0 R0 PLACED'

- ``eco/mute_frozen.py`` on an added cell without its kind, and on a missing list::

      mute_frozen: out/cells_added.txt line 1 does not end with clock or logic: 'b sky130_fd_sc_hd__sdfrtp_1 0.010 0.000'
      mute_frozen: out/cells_moved.txt is missing

Not run
-------

The detailed route did not finish on either start, so no ECO database has been extracted, and the released
timing ECO rounds, the finishing stage, the timing of the patch's paths on the flow's extraction and the
ECO's sign-off have not run.
