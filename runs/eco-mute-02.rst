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

=====================================  =========  =========  =========  =========
start                                  pass 0     pass 1     pass 2     pass 3
=====================================  =========  =========  =========  =========
eco-mute-01 patch (10 threads)         41,242     28,627     23,581     stopped
cut points                             74,974     44,598     24,855     22,089
cut points and the strip's nets        102,537    67,165     45,359
=====================================  =========  =========  =========  =========

The router leaves nets that already have wires alone for its first three passes, so the first passes only
show how many of the new routes overlap old wires. From the fourth pass it may move the old wires too; with
the cut-point patch that pass took 16 minutes and removed 2,766 violations, against 24,000 in the fourth
pass of the release's full route.
