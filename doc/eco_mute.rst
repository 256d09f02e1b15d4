DAC mute ECO
============

The DAC output mute (``CONTROL[1]`` MUTE, doc/interface.rst) was first built as a functional ECO on the
signed-off layout of release 1.0.1. Release 1.1 holds the mute together with four RTL repairs and is laid out
anew from its RTL, so the ECO is not part of the build or of CI. Its scripts stay in ``eco/``, with their make
files in ``eco/mk`` and their sign-off configuration in ``eco/signoff``, and they run at commit ``7952889``,
where those files still lay in ``mk/`` and ``signoff/``. This note describes them as they run there.

At that commit the released RTL, scripts and constraints are those of 1.0.1, so that the stages of the
Makefile rebuild the frozen database, and the change is applied to that database by the stages of
``mk/eco.mk``. Every stage writes into its own folder under ``build/eco_mute``.

The patched copy of the checkout is ``build/eco_mute/source``. Its ``build`` folder is a link to
``build/eco_mute/build``, which holds the ECO's design folder under the flow's name (``maroon_dpd``), a copy of
the kit views and the stage logs. The sign-off command, its planted faults, the hand-off views and the own
checks therefore run in the copy on the ECO's files exactly as they run at the root on those of 1.0.1.

Functional half
---------------

``make eco-mute-logic`` copies the checkout, applies ``eco/mute.patch`` to the copy and synthesizes it with
the flow's own script. The next-state function of every register of the released synthesis is compared with
the new one by SAT (195 changed registers, one changed clock gate enable, 2 new registers).

The fan-in cones of the changed and new registers are then copied from the new synthesis into the start
database, and the gates that drive nothing are swept. A cone ends where it reaches a state cell, a port or a
cut point. A cut point is a net of the new synthesis whose function equals that of a net of the released
synthesis, or its complement, and whose released net the start database still holds. ``eco/mute_cuts.py``
finds the candidates by simulating the compare stage's miter on 4,096 random patterns and proves each pair
by SAT sweeping of the two nets' difference. Only proved pairs are used, and a complementary cut gets a new
inverter. Without cut points the cones held 1,479 gates, since synthesis restructures the logic around the
new abort and mute terms, and with them 724 gates and 37 inverters (runs/eco-mute-02.rst).

Split of the changed pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The change acts only while one of three nets is high: the mute register ``cfg_mute`` on the AXI side, the
engine's copy ``u_adapt_engine.mute_seen`` for the DAC registers, and the engine's mute abort
``u_adapt_engine.mute_abort`` for the command logic. While it is low, each changed register takes its released
next state, which is the net on its pin in the start database. ``make eco-mute-split`` therefore drives each
changed pin by a choice between that net and the cofactor of the pin's new cone with its split net high
(``eco/mute_split.tcl``):

.. code-block:: text

   pin = S ? F(S = 1) : R

``ECO_MUTE_SPLITS`` names the split net of each register by a pattern of its name (DAC registers at
``mute_seen``; ``cmd_*``, ``s_axi_*`` and ``u_axi_regs.*`` at ``cfg_mute``; every other one at
``mute_abort``). The mute abort is a net that the 1.1 RTL keeps (``(* keep *)``), but synthesis still folds a
copy of its logic into each cone, so the cofactor ties every net of the abort's own cone instead: its support
(``mute_seen``, ``frame_cycle[0]`` and the two ``mode`` bits) is enumerated, the three assignments that set the
abort are found by evaluating its gates from their Liberty functions, and each gets a copy of the cone with
those values, chosen by the support. A cut point whose cone reaches a tied net is walked through, since the
tied values may make its loads constant. ``eco/mute_split_map.tcl`` maps the copies again (ABC's ``&nf`` for
area, each cell counted 10 um2 above its area so that one multiplexer beats three NAND gates), which drops the
logic that the ties make constant, and ``eco/mute_split_netlist.py`` splices the mapped module into a copy of
the new synthesis, where the cone search (``eco-mute-cones``) reads it. The released next state ``R`` enters
that copy as a cut point named after the pin's net in the start database.

The split is only a way of writing the patch: the patched database is proved equal to the new synthesis
itself by the sign-off command's equiv check, which also proves every ``R``. On the 1.0.1 final database the
196 pins split into 330 mapped gates, and the patch adds 365 cells (348 gates, 15 inverters and the 2 new
flops) and removes none, since every released cone still drives its ``R``; equiv passed on it (6 of 6
items), and rtl passed (runs/eco-mute-03.rst).

The sign-off command's equiv and rtl checks then run in the patched copy on the patched database.

Physical half
-------------

The patch leaves the new cells at the mean position of their connections, overlapping and not legal, with
the two new flops' clocks on the clock root or the clock gate's output, their resets behind a copy of the
reset bypass, and their scan inputs open. The layout stages finish the job.

=========================  ========================================  ====================================================
target                     script                                    writes (``build/eco_mute/build/maroon_dpd``)
=========================  ========================================  ====================================================
``eco-mute-place``         ``eco/mute_place.tcl``                    ``mute_place.odb``, ``reports/place.txt``
``eco-mute-scan``          ``eco/mute_scan.tcl``                     ``mute_scan.odb``, ``reports/scan.txt``
``eco-mute-repair``        ``eco/mute_repair.tcl``                   ``mute_repair.odb``, ``reports/repair.txt``
``eco-mute-global-route``  ``eco/mute_global_route.tcl``             ``mute_first_repaired.odb``, ``reports/mute_first_changes.txt``
``eco-mute-route``         ``flow/eco_route.tcl``                    ``mute_first.odb`` and its SPEF, ``reports/mute_first_*``
``eco-mute-reroute``       ``eco/mute_reroute.tcl``                  ``mute.odb`` and ``mute_*.spef``, ``reports/mute_*``
``eco-mute-eco``           ``flow/eco.tcl``,                         ``mute_eco1.odb``, ``7_eco_first.odb``, ``7_eco.odb``
                           ``flow/eco_route.tcl``,                   and their SPEF
                           ``eco/mute_reroute.tcl``
``eco-mute-finish``        ``flow/finish.tcl``                       ``8_final.odb``, ``8_final.gds``
=========================  ========================================  ====================================================

Each layout stage also writes its lists of cells added, removed, moved and resized against the start
database, and the nets that need new wires (``place_*.txt``, ``scan_*.txt``). A stage reads the lists of the
stage before it and adds its own changes.

Placement
~~~~~~~~~

The fillers come out first, since the new cells stand on them. Each new flop then moves from the clock root
or gate output to the nearest leaf of its own tree that has room for one more sink (eight, the leaf size of
``flow/cts.tcl``) within 150 um, the tree builder's buffer distance. The walk from the flop's clock net down
to the leaves passes clock buffers only, so a leaf behind another clock gate is never taken. A new leaf
buffer is added only where no leaf qualifies. On the 1.0.1 final database both flops found a leaf
(``reports/place.txt``):

=====================================  ==============================================  ==========  =========
flop                                   leaf                                            distance    sinks
=====================================  ==============================================  ==========  =========
``cfg_mute`` (ctrl_clk, gated)         ``clknet_4_3__leaf_u_axi_regs.config_clk``       89.2 um     7
``u_adapt_engine.mute_seen``           ``clknet_leaf_354_core_clk_regs``                44.5 um     4
=====================================  ==============================================  ==========  =========

Each new flop's reset moves from the copied bypass to the nearest net of the existing reset tree that
carries the same function. Two nets carry the same function when their drivers, seen through buffers, are the
same cells (drive strength aside) on the same leaves, so the copy (an ``o21ai`` with its inverter and
``nand2``) is matched against the tree's ``o21ai_4`` and then swept, five cells in all.

The patch stage starts each new cell at the weighted mean position of the cells and pins on its nets, each
net weighing one in all, shared among its other pins (the clique model). A split net of 179 loads then does
not draw its multiplexers into one cluster, and each stands by its flop and the driver of its released next
state. With the plain mean of every pin, 177 of the new cells stood in one 200 um square of the strip
under the north macros, and the incremental global route overflowed by 6,566 (runs/eco-mute-03.rst).

The new cells are then legalized with every start cell locked (``ECO_MUTE_PLACE_WINDOW=0 0``), so that they
take free sites and no start cell's nets need new wires. 11 start cells still moved, by a row or a few
microns, since a window of 0 still frees a cell that stands exactly where a new cell starts. With the window
of the released timing ECO (15 um in x and two rows in y, doc/floorplan.rst, Timing ECO) 439 moved, and
1,481 nets needed new wires against 891. Fill is placed again by the route stage.

Scan chains
~~~~~~~~~~~

The chains are traced from their ``scan_in`` ports through port buffers and the hold buffers of each link,
so the stage works from the database as built and not from the stitching report. A ``ctrl_clk`` flop joins
chain 6. A ``core_clk`` flop joins the chain of its band, the one whose span of flop heights holds it, and
where two spans overlap, the chain of its nearest flop. The flop goes between its nearest flop on that chain
and the nearer of that flop's two neighbours there. It takes over the link's scan input net, with any hold
buffers on it, and the next flop's scan input moves to the new flop's ``Q``. No chain changes clock. The
stage traces every chain again afterwards and stops when a length differs from the plan.

Shift-mode hold is then checked on every changed link with the shift SDC and placement parasitics, at ss and
ff, with the 0.1 ns margin of ``flow/cts_shift.tcl``. A link below the margin gets ``dlygate4sd3_1`` cells in
front of its scan input, one at a time, and the new cells are legalized in the same window. The whole-design
``repair_timing -hold`` of the clock-tree stage is not used here, since it would work on every path of the
design. Hold in function, which the swept cones' hold buffers served, is repaired by the released timing ECO.

Repair before the route
~~~~~~~~~~~~~~~~~~~~~~~

The patch's cells come at the sizes of its mapping, and the mute abort's 178 loads hang on one ``nor2_1``.
Routed so, the first timing round found its slew, capacitance and setup violations on the extracted patch
and changed 1,111 cells in the strip (runs/eco-mute-04.rst). As the release repairs slew and capacitance at
placement and global route, before its detailed route, ``eco-mute-repair`` (``eco/mute_repair.tcl``) runs
``repair_design`` on placement parasitics with every signal net that no added cell touches dont_touch, so
that only the patch's nets are buffered and sized (a start cell that drives one of them may be sized up),
then legalizes the new and resized cells with the start cells outside ``ECO_MUTE_PLACE_WINDOW`` locked, as
the placement stage does. Setup and hold stay with the timing rounds on the extracted route.

Routing
~~~~~~~

The nets on the lists lose their wires and get new global routes, with the five congestion iterations of
``flow/eco.tcl``. The incremental global router reroutes only a net whose pins differ from those that it read
when it started, and these changes were made in earlier sessions, so each listed net has one pin taken off
while the router starts and put back after. The detailed route, the antenna rounds, fill and extraction are
the released ``flow/eco_route.tcl``, unchanged, in the sessions of ``flow/eco_attempts.sh``, with
``DESIGN_DIR`` at the ECO's folder.

By default (``ECO_MUTE_ROUTE_SCOPE=changed``, ``ECO_MUTE_BOX_GUIDES=no``) only the changed nets are routed
again, along the global router's own routes. On the split patch, placed as above, 891 nets were rerouted, the
incremental global route overflowed by 1,584, and the detailed route came down as the release's own timing
ECO rounds do, to 156 violations after its seventeenth pass, but did not end clean (runs/eco-mute-03.rst). Two other scopes remain for comparison. With ``region`` every signal net
whose global route crosses a gcell that holds an added, moved or resized cell is routed again too, and with
``full`` every signal net loses its wires and the whole block is routed globally again with the settings of
``flow/global_route.tcl`` (clock nets keep their wires). ``ECO_MUTE_BOX_GUIDES=yes`` gives a net whose
incremental global route runs more than half as long again as before a box guide over its pins
(``flow/eco_fixes.tcl``).

The route ended its last pass with 22 violations on two engine nets that its later passes had taken over an
SRAM, and 40 remained after its antenna rounds (runs/eco-mute-03.rst). Their global routes crossed the SRAM
on met1 and met2, where its obstruction leaves no track: the incremental global route allows congestion, and
its overflow of 1,584 lay in the strip under the north SRAMs, part of it over the SRAM. Routed again along the
same global routes, those nets stood at 39 violations after 35 passes. ``eco-mute-reroute``
(``eco/mute_reroute.tcl``) therefore takes every signal net that the route's last router report names, removes
its wire and its global route, and routes it globally again with congestion not allowed; the global router
moves other nets to make room, and each net whose global route it changed loses its wire too. The detailed
route, the antenna rounds, fill, extraction and reports of ``flow/eco_route.tcl`` follow in the same session.
With no such net the stage only extracts and reports the route's database again under the next name. A
round's detailed route can still leave a few nets in violation; while it leaves fewer than the round before,
the nets of its report get new global routes and are routed again, up to ``ECO_MUTE_REROUTE_FIRST_ROUNDS``
rounds (1) here and ``ECO_MUTE_REROUTE_ROUNDS`` (4) after the second timing round, whose route this stage
mends in the same way (``eco2_reroute``, which writes ``7_eco.odb``). ``ECO_MUTE_REROUTE_GLOBAL=no`` keeps
the nets' global routes, as the first try did.

The cut-point patch of eco-mute-02 (724 gates, placed at the plain mean of its pins, its neighbours free to
move) routed with none of these: its detailed routes stalled between 22,000 and 68,000 violations, and the
complete route, which ended clean, replaced every wire and stopped in its antenna repair with a segmentation
fault (runs/eco-mute-02.rst).

Timing ECO and finishing
~~~~~~~~~~~~~~~~~~~~~~~~

The two released rounds of ``flow/eco.tcl`` and ``flow/eco_route.tcl`` then run unchanged on the routed patch
and its extraction, with ``DESIGN_DIR`` at the ECO's folder; the second writes ``7_eco_first.odb``, which
``eco2_reroute`` mends as above into ``7_eco.odb``, and the released ``flow/finish.tcl`` writes the
final database, netlist and GDS there. Every script reads its database and SPEF from ``DESIGN_DIR`` under the
names that the rounds give them, so none needs a change.

Checks and sign-off
-------------------

============================  ==================================================================================
target                        what it does
============================  ==================================================================================
``eco-mute-timing``           slack of the patch's paths at ss and ff in both modes, one session each, on the
                              flow's extraction of the final database (``eco/mute_timing.tcl``); fails on a
                              negative slack or a group without a timed path
``eco-mute-changes``          the final database against the start database, cell by cell, fill aside
``eco-mute-frozen``           writes the [frozen] table from the change lists and fails while it differs from the
                              committed ``signoff/maroon_dpd_mute_frozen.toml`` (``eco-mute-frozen-commit``
                              renews that)
``eco-mute-regions``          a picture of each region where cells were added or moved
``eco-mute-views``            the hand-off views of release 1.1, by the copy's own ``make views`` on the ECO's
                              database (``eco-mute-views-commit`` copies them to ``views/1.1``)
``eco-mute-signoff``          the sign-off command in the patched copy on ``signoff/maroon_dpd_mute.toml``, after
                              the frozen table check and the copy of the start's files for the planted faults
                              (``eco-mute-fault-inputs``)
``eco-mute-record``           the same with ``--record``, whose figures go to ``eco/mute_signoff.csv``
``eco-mute-checks``           the own checks on the ECO's database (``mk/eco_checks.mk``): scan chains traced from
                              the final database and the shift simulation, four-state reset and latency on the
                              1.1 RTL, utilization, clock trees in both modes at every corner, floorplan, the
                              512x32 search over the ECO's stage logs and final views, and port distances
``eco-mute-bench``            the ECO configuration's lock check at the root and its design and bench checks in
                              the copy (a CI step)
============================  ==================================================================================

The ECO's configuration includes the locked limits and ``signoff/maroon_dpd_mute_frozen.toml``. Its lock check
compares the project's locked copies, which the patched copy lacks beside it, so it runs at the root. Its
[[rebuilt]] entries compare the views just built with those in ``views/1.1``, and also the abstract with the
one of 1.0.1 in ``views/``, since the ECO keeps the pins and the outline. Each of the 15 planted faults of
1.0.1 is planted again in the copy on the ECO's files (``mk/eco_faults.mk``). The record of the ECO's figures
is ``eco/mute_signoff.csv``, which stands in for ``runs/signoff.csv`` in the copy.

The CONTROL register's MUTE bit reaches the DAC output registers only through ``u_adapt_engine.mute_seen``,
into which synthesis merged the predistorter's mute register. The timing target therefore reports the
crossing from ``cfg_mute`` (ctrl_clk, north) into ``mute_seen``, the path from ``mute_seen`` to the DAC
registers (east, about 1,200 um away), the abort from ``cfg_mute`` into the engine's command logic and, in
shift, the four changed scan links.

The [frozen] table starts from the 1.0.1 final database and keeps ports, pins, pin order, outline, placement
and the clock tree. ``eco/mute_changes.py`` lists the cells added, removed, resized and moved between the start
and the final database, and ``eco/mute_frozen.py`` writes the table from those lists, never by hand. Fill
cells and antenna diodes are left out of the lists, as the frozen check leaves them out, and every ECO round,
the released ones included, removes the fill and places it again. Under except go the removed and the moved
cells, which placement counts, and the added cells on a clock net (the new flops, and a new leaf buffer if
there is one), which the clock tree counts. An added logic cell and a cell resized in place change neither
key, and the check fails on an except name that matches no change (``runs/eco-mute-01.rst``).
