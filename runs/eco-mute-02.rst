eco-mute-02: smaller patch and the detailed route of the strip
==============================================================

The detailed route of eco-mute-01 did not converge. This run looked for the cause, made the patch smaller
and tried three routes of it. Every start is the final database of the 1.0.1 release run, copied into the
development build, and every figure is the flow's own. Nothing here is signed off.

Patch size
----------

The cones of eco-mute-01 held 1,479 gates for a change whose logic is a few dozen gates: the abort term of
the engine's command logic and the mute of the DAC output registers. Synthesis restructures the logic around
the new terms, so the new gates do not line up with the released ones, and each cone ran back to the
registers. The cones now end at cut points, nets of the new synthesis that are proved equal to a net of the
released synthesis, or to its complement, that the start database holds (doc/eco_mute.rst, Functional half).

=====================================  =================  ==================
figure                                 eco-mute-01        cut points
=====================================  =================  ==================
equal pairs proved (of candidates)     none               323,146 (328,174)
cut points used                        none               208
cells added (gates, inverters, flops)  1,481              763 (724, 37, 2)
gates swept                            1,153              525
start cells moved in legalization      617                374
nets rerouted                          3,032              1,954
=====================================  =================  ==================

The candidates come from 4,096 random patterns on the compare stage's miter, and each pair is proved by SAT
sweeping of the XOR of its two nets. A first version wrote the proof's AIG in the ASCII form, which ABC's
reader takes wrongly (it read the input lines as outputs, so 219,419 pairs came out as complementary); the
binary form gave 323,146 proved pairs and 5,028 left out, 30 of which a second simulation showed to differ.

Where the patch lands
---------------------

The added cells stand in the strip under the north macros, where the adapt engine's registers are, and
where the released global route was already close to full (runs/congestion_global.png). With the wires of
every other net in place, the incremental global route of the changed nets overflowed:

======================================  =========  ==========  ============  ==========
global route                            nets       overflow    box guides    guides
======================================  =========  ==========  ============  ==========
eco-mute-01 patch                       3,032      3,576       1,050         616,784 um
cut points                              1,954      2,861       690           513,739 um
cut points and the strip's nets         5,068      1,203       731           1,149,995 um
the same, one gcell more, 30 passes     8,971      851         705           not kept
======================================  =========  ==========  ============  ==========

The strip's nets are the signal nets whose global route crosses a gcell that holds an added, moved or
resized cell (3,114 of them). The largest detours were of tens of microns of pins routed over 7 mm.

Detailed route
--------------

``flow/eco_route.tcl`` on 12 threads, violations after each pass:

=======================================  =========  =========  =========  =============
start                                    pass 0     pass 1     pass 2     pass 3
=======================================  =========  =========  =========  =============
eco-mute-01 patch (10 threads)           41,242     28,627     23,581     stopped
cut points                               74,974     44,598     24,855     22,089
cut points and the strip's nets          102,537    67,165     45,359     44,240 at 70%
the same, every signal net in detail     141,057    105,668    73,956     68,705 at 50%
release 1.0.1, full route (10 threads)   60,945     35,429     34,704     10,056
=======================================  =========  =========  =========  =============

The router leaves nets that already have wires alone for its first three passes, so those passes show how
many of the new routes overlap old wires. From the fourth pass it may move the old wires too. In the
release's full route that pass removed 24,600 violations. Here it removed 2,766 with the cut-point patch and
about 1,100 with the strip's nets, and each pass took 8 to 16 minutes, so none of these routes could end in
the time of a release run. Each was stopped in its fourth or fifth pass.

The fourth route takes every signal net anew along its global route (the ``all`` scope of
``eco/mute_global_route.tcl`` at ``e2af00c``, since replaced by ``full``), and still
started with 80,000 more violations than the release's full route, all in the nets that the ECO routes
again. The cause is therefore in the global routes of the strip and not in the old wires.

Two probes of the cause
-----------------------

Spreading. A new cell whose 20 um bin would take more than 70% of its row area was started in the nearest
bin within 60 um below that, before legalization (363 of 759 cells, 41 um on average). Fewer start cells
moved (323 against 374), but the incremental global route overflowed by 2,638 against 1,203, since the new
nets then crossed the strip to reach their registers. The change was taken out again.

A global route of every net. With the release's settings of ``flow/global_route.tcl`` (pin access, layer
adjustments of 0.45, 0.35, 0.10 and 0.10) on the ECO's placement, the global router ended after all 50 of its
passes with an overflow of 448 (154 on met1, 130 on met2, 112 on met3, 52 on met4), where it routed the
release's placement with none. The strip cannot take the patch's gates and nets as they stand.

Where this leaves the ECO
-------------------------

The patch adds 724 gates because synthesis of the 1.1 RTL restructures every register whose next state takes
the new abort or mute term. The released next-state logic of those registers is still in the start database
and unchanged in function where neither term is active. An RTL of 1.1 that keeps the released next state of
each changed register as a named net and selects the abort or mute value after it would make that net a cut
point, and the patch a multiplexer next to each flop and the new control logic. This is the next step. Two
points need care there. The released synthesis has no net for ``abort_now`` (ABC merged it into its loads),
so the abort cannot be patched at one net. And the released synthesis folds each flop's enable into its D
logic before ABC runs, so the only net of the start that carries a register's released next state is its D
net, hold included. A probe kept the DAC registers' unmuted value as a net of the 1.1 RTL
(``(* keep *) wire [13:0] dac_i_unmuted``, likewise for Q) and found no cut point there: the DAC cones went
from 132 to 120 gates of their own and the patch from 724 to 745 gates. The 1.1 RTL must therefore keep the whole released next
state, hold included, which turns those enable flops into plain flops in the new synthesis, so the
comparison and the patch must then match registers by their RTL names rather than by Yosys's cell names.

Complete route
--------------

The detailed route of every signal net on that global route (``ECO_MUTE_ROUTE_SCOPE=full``, 13 threads)
followed the release's full route closely:

==========  ==================  =====================
pass        complete route      release 1.0.1 route
==========  ==================  =====================
0           61,528              60,945
1           38,108              35,429
2           31,333              34,704
3           10,413              10,056
11          736                 336
13          571                 298
last        0 (pass 26)         0 (pass 26)
==========  ==================  =====================

The detailed route ended clean after 76 minutes. The antenna check that follows in ``flow/eco_route.tcl``
then found 281 nets and 325 pins in violation (331 to repair), and ``repair_antennas`` stopped with a
segmentation fault in ``grt::RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``), so the routed database was
not written. The complete global route had skipped the antenna repair that ``flow/global_route.tcl`` runs
before the detailed route, which left the detailed route with far more antenna violations than the release's
(47 after its first ECO route). The crash itself has not been traced. A complete route replaces every wire of
the released layout in any case, so it serves to show that the ECO's placement can be routed, not as the
ECO's route.

Change lists and the frozen check
---------------------------------

``make eco-mute-frozen-commit`` on the cut-point patch after its incremental global route (the database
that the strip-net route started from) wrote ``signoff/maroon_dpd_mute_frozen.toml``: 760 cells added, 522
removed, 315 moved and none resized, 839 cells under except. The sign-off command's frozen check, run in the
patched copy with that database as ``odb``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 837 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=760 cells_removed=522 cells_resized=0 cells_moved=315 nets_rerouted=4830

The same check with the table of eco-mute-01 still in the copy failed on 153 moved cells missing from except
and 979 names matching no change. ``make eco-mute-frozen`` failed as it should when the committed table
lacked one cell of the lists (``FAIL frozen table: ... differs from ...``), and passed on the committed one.

Not run
-------

No ECO route ended, so the antenna rounds, fill, extraction, the released timing ECO rounds, the finishing
stage, the views, the sign-off of the ECO and its own checks have not run on an ECO database. The own checks
and the planted faults of the ECO's configuration ran on a stand-in: the 1.0.1 final files laid out in the
ECO's folders, where all eight checks passed and each was seen to fail on a planted input. There the faults
group passed 11 of 11 under the committed configuration, and 15 of 15 on an uncommitted copy of it in which
the four release-only faults were made plain, since ``--release`` does not combine with ``--only``.
