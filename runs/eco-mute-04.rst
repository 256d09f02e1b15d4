eco-mute-04: new global routes for the nets left in violation
=============================================================

eco-mute-03 routed the split patch incrementally and left 40 router violations, all shorts of three engine
nets with the SRAM ``u_predistorter.gen_tap[0].u_table_bank0.u_macro``. This run gives the nets in violation
new global routes (``eco-mute-reroute``), and probes the released first timing round on the patch. Every start is the final
database of the 1.0.1 release run, copied into the development build (``ECO_MUTE_START=build/start/8_final.odb``),
and the stages before the reroute are those of eco-mute-03, whose outputs the development build keeps. Every
figure is the flow's own. Nothing here is signed off.

Why the nets stayed over the SRAM
---------------------------------

The route database (``mute_first.odb``) was read again and the global routes of the three nets listed. Each
crossed the SRAM on met1 and met2: ``best_real[0]`` ran from its register at (658.3, 1,001.0) um over the
SRAM to y 1,193.7 um on met4, met3, met2 and met1 to reach its one new load, the multiplexer ``eco_mute_208``
at (542.3, 1,025.4) um, 116 um along the SRAM's lower edge; ``best_real[8]`` ran the same way to y 1,159 um.
The SRAM's obstruction covers met1 and met2 whole, so those guides hold no track. The incremental global
route of ``eco/mute_global_route.tcl`` allows congestion (``-allow_congestion``, five iterations, as
``flow/eco.tcl``), and its overflow of 1,584 lay in the strip and over the SRAM.

A probe in a session of its own, on that database, took the three nets' wires and global routes away and
routed them globally again, incrementally:

=================================  ==========================  ==========================
figure                             congestion allowed          congestion not allowed
=================================  ==========================  ==========================
nets routed globally               3                           133 (the router moved 130)
overflow after the route           11                          0
guides on met1 to met3 over a
macro, of the three nets           21                          0
=================================  ==========================  ==========================

With congestion not allowed the router moved other nets out of the way and none of the three crossed a
macro. ``eco/mute_reroute.tcl`` now does this for every signal net that the route's last report names, and
every net whose global route the router changed loses its wire too.

Patch's mending, first try
--------------------------

``eco/mute_reroute.tcl`` at ``b0f35f7`` (one round, no limit on the router's passes), 10 threads, from
``mute_first.odb``: four nets named (``total_imag[4]``, ``best_real[0]``, ``best_real[8]``, ``corr_imag[4]``),
128 nets routed globally with no overflow, 100 other nets given new global routes and their wires removed,
10 of them clock leaf nets (``clknet_leaf_310`` to ``319_core_clk_regs`` and others, listed in
``reports/mute_route.txt``). Violations after each detailed-route pass:

    3,472  2,339  2,195  1,775  1,544  1,347  1,102  903  759  606  390  247  235  194  149  149  149
    559  173  136  84  28  27  27  23  23  23  6  3  2  2  2  1  1  1  1  1  1  1  1  1  1  1  1  1

No short with the SRAM was left after pass 15; the report of pass 15 held 97 shorts between signal nets at
595 to 658 um in x and 972 to 1,029 um in y, the densest part of the strip (engine registers and the patch's
multiplexers side by side). The last violation, from pass 32, was a met2 short of ``_067180_`` with the clock
leaf ``clknet_7_57__leaf_core_clk_regs`` at (627.2, 985.1) um beside the register
``u_adapt_engine.best_lag[3]``. From pass 43 on the router's passes took about five minutes each; the run
was stopped after pass 44 (90 minutes), so it wrote no database. The stage now stops each detailed route
after 30 passes (``ECO_MUTE_REROUTE_PASSES``); a further round (``ECO_MUTE_REROUTE_FIRST_ROUNDS``, 1) or the
timing rounds take what is left, and the mending after the second timing round runs up to four rounds.

Timing round 1, probe on the route's database
---------------------------------------------

To see what the released first timing round does to the patch, ``flow/eco.tcl`` ran unchanged in a scratch
folder on ``mute_first.odb`` and its extraction (4 threads): slew repair 157 pins over the limit and 13
over capacitance, 154 cells resized and 32 buffers put in; setup repair from -2.575 ns (135 endpoints)
to +0.063 ns by 78 resizes and 2 clones; no hold violation; 92 drivers sized or split on the extracted
slew. Then 1,111 cells changed, 4,278 unchanged cells free to move in the window, 1,815 nets to route again,
260 given box guides. Its detailed route (``flow/eco_route.tcl``, 4 threads, beside the mending stage) stood
at 21,457, 10,197, 8,372, 7,307, 6,568, 5,992, 5,066 and 4,878 violations after passes 0 to 7, against
13,967, 2,767, 2,351, 1,062 and 878 after passes 0 to 4 in the first round of the 1.0.1 release; it was
stopped there, after 57 minutes, to leave the cores to the stages. It is a probe of the scratch folder only,
not a stage of this run.

Patch's mending with the pass limit
-----------------------------------

``make eco-mute-finish`` at ``965e71b`` (``ECO_MUTE_REROUTE_FIRST_ROUNDS=1``, ``ECO_MUTE_REROUTE_PASSES=30``),
10 threads, from ``mute_first.odb``. The same four nets and the same 100 moved nets as in the first try; the
detailed route repeated the first try's counts pass for pass (the same thread count), and stopped after its
thirtieth pass with 2 violations (83 minutes). Then the released antenna rounds:

==========  ==========================  ==============================================================
round       nets over a ratio before    detailed route after the diodes
==========  ==========================  ==============================================================
1           11 (12 diodes; the global   1,553, 887, 836, 763, 657, 604 ... 31, 18, 14, 12 after 30 passes
            router's antenna repair     (70 minutes)
            routed 12 nets again, the
            mute abort's 179-pin net
            among them)
2           7 (7 diodes)                stopped (below)
==========  ==========================  ==============================================================

The second antenna round's detailed route would have ended about an hour later, after the session's time
for runs, so it was stopped and the stage wrote no database. The timing rounds have not started on the
patch.

What the times say
------------------

Each detailed route of this block took one to eight minutes a pass, however few its violations (pass 27 of
the mending: 23 violations, seven and a half minutes), since the router works over the strip's densest
tiles. A route that does not end clean within a few passes therefore costs an hour or more, and each
antenna round that reroutes a long net costs another. From an empty ECO folder, the stages as they stand
would need the patch's route (3.6 hours in eco-mute-03), its mending with up to three antenna rounds (3
hours or more), and two timing rounds of which the first changes over 1,100 cells: more than one session of
eight hours, before the sign-off run.

What the next run should change, each for a cause seen here:

- Repair the patch before it is routed, as the release repairs before its own detailed route (placement
  and global-route stages): the mute abort's 178 loads on one ``nor2_1``, the 157 slew and 13 capacitance
  violations and the 135 setup endpoints that the first timing round found are the patch's own. With the
  start cells kept as they are (dont_touch) and the new cells legalized in free sites, the first timing
  round would then change far fewer than 1,111 cells, and the antenna repair would not reroute a 179-pin
  net.
- Route the patch with the pass limit and the mending rounds of ``eco/mute_reroute.tcl`` in place of the
  uncapped released route, whose last 46 passes took the violations from 156 only to 22.

Probes of a repair before the route
-----------------------------------

In scratch sessions on the patch's placed and scan-stitched database (``mute_scan.odb``), with placement
parasitics (``estimate_parasitics -placement``): 486 pins over the slew or capacitance limit, 418 of them on
the patch's cells, and a worst setup slack of -26.26 ns.

- ``repair_design`` with every start cell dont_touch stopped with RSZ-3006: it would put a buffer before the
  D pin of ``dac_q[13]``, a start flop. With the cells on the patch's nets free as well (1,625 cells), it
  stopped the same way on a start net (``_081080_``) whose estimated slew it judged over the limit.
- The released ``eco_repair_slew_extracted`` (``flow/eco_fixes.tcl``), with the same cells kept, sized up 128
  drivers in 5 s and split none: 324 pins stayed over a limit and the worst setup slack came to -1.19 ns. It
  printed EST-0104 (inconsistent parasitics state) 14 times, since it expects extracted parasitics, and the
  mute abort's driver, sized to ``a21oi_4``, had no larger size and no load that the procedure splits.

Neither is a stage. The repair before the route needs the patch's nets buffered (the abort's 178 loads
above all) with the estimate renewed after each change, and the start cells left as they are.

Repair stage, judged at global route
------------------------------------

A third probe became the stage ``eco-mute-repair`` (``eco/mute_repair.tcl``, between scan and global
route): every signal net that no added cell touches is
dont_touch (111,111 nets; 859 patch nets free), and ``repair_design -slew_margin 20 -cap_margin 20`` runs on
placement parasitics. In its probe it found 47 nets over the slew limit and 3 over capacitance, sized 46
cells and put in 37 buffers on 19 nets in 6 s; afterwards no pin was over either limit, and the worst setup
slack on placement parasitics went from -26.259 ns to -0.115 ns. The stage at ``8349ae2`` (development
build, from the ``mute_scan.odb`` of eco-mute-03, 183 s): 474 pins over the slew limit and 12 over
capacitance before, none after; 83 cells new or resized (37 buffers, 24 start cells sized up, the rest the
patch's own); 28 start cells moved in all (11 before); worst setup slack -0.117 ns on placement parasitics. Its incremental global route (the stage
of eco-mute-03, congestion allowed) rerouted 988 nets with an overflow of 1,798 and 249,745 um of wire
(eco-mute-03: 891 nets, 1,584, 240,547 um).

A probe of the same global route with congestion not allowed (50 iterations, as in the mending) on the
repaired database ended with no overflow: 3,131 nets routed (the 988 and 2,143 that the router moved to make
room), 465,315 um. The stage does not do this yet; the moved nets would lose their wires, as in the mending.
No detailed route has run on the repaired patch.
