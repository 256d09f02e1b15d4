eco-mute-03: split patch and its incremental route
==================================================

eco-mute-02 left the ECO without a detailed route: the patch of 724 gates, with 522 released gates swept and
the cells around them moved, did not route incrementally in the strip under the north macros. This run made
the patch a choice beside each changed register between its released next state and the new one, placed it
in free sites, and routed the changed nets alone. Every start is the final database of the 1.0.1 release
run, copied into the development build (``ECO_MUTE_START=build/start/8_final.odb``), and every figure is the
flow's own. Nothing here is signed off.

Split patch
-----------

The 1.1 RTL keeps the engine's mute abort as a net (``(* keep *)``, no change of function; the bench passed
17 of 17 items on it). ``make eco-mute-split`` (doc/eco_mute.rst, Split of the changed pins) drives each of
the 196 changed pins by its released next state, the net on the pin in the start database, or by the
cofactor of its new cone with its split net high.

=====================================  =================  ======================
figure                                 eco-mute-02        split
=====================================  =================  ======================
changed pins split                     none               196 of 196
cofactor gates after mapping           none               330
cells added (gates, inverters, flops)  763 (724, 37, 2)   365 (348, 15, 2)
gates swept                            525                0
cut points used                        208                271
equiv on the patched database          not recorded       passed (6 of 6, 66 s)
rtl on the patched database            not recorded       passed (7 of 7, 568 s)
=====================================  =================  ======================

The cofactors first went through the flow's own ABC script, which maps for delay: 896 cells. Tying every
net of the mute abort's cone for each of the three assignments of its support that set it, and walking
through cut points that reach a tied net, brought that to 656. Mapping for area with each cell counted
10 um2 above its area (so that one multiplexer beats three NAND gates) gave 414 with ABC's ``map -a``, 357
with ``amap`` and 330 with ``&nf``, which the stage uses (``eco/mute_split.abc``). The rtl check's note: 1,248
of 23,722 compare points rest on 20,000 random cycles, not on a proof.

Placement and global route
--------------------------

=============================================  ==========  ==========  ==========
start positions, legalization window           moved       nets        overflow
=============================================  ==========  ==========  ==========
mean of pins, 15 um and two rows               439         1,481       7,587
mean of pins, locked (0 0)                     12          895         6,566
clique-weighted mean, locked (0 0)             11          891         1,584
=============================================  ==========  ==========  ==========

The overflow is the incremental global route's total over met1 to met4 (``global_route -end_incremental
-congestion_iterations 5 -allow_congestion``) with only the changed nets rerouted. Its wirelength fell from
634,427 um and 522,619 um to 240,547 um, and the half-perimeter of the rerouted nets from 131,417 um to
64,666 um. With the plain mean of every pin on their nets, 177 of the new cells stood in one 200 um square
(x 600 to 800 um, y 800 to 1,000 um), drawn there by the split nets of up to 179 loads, and the DAC's 28
cofactor cells stood in a cluster of about 25 by 40 um.

With the mean-of-pins placement and box guides (653 nets given box guides), a detailed route on 10 threads,
stopped after its first pass, ended that pass with 107,011 violations (a diagnostic session of
``flow/eco_route.tcl``'s steps with ``-droute_end_iter 1``).

Detailed route
--------------

The released ``flow/eco_route.tcl`` on 12 threads, on the clique-weighted placement with no box guides,
violations after each pass:

==========  ==================  =================================
pass        split patch         release 1.0.1, first timing ECO
==========  ==================  =================================
0           12,738              13,967
1           4,119               2,767
2           3,501               2,351
3           2,334               1,062
4           1,617               878
9           656                 337
13          289                 94
14          281                 2
19          63                  1
26          44                  0 (last)
32          16
62 (last)   22
==========  ==================  =================================

The route took 80 minutes to its last pass (63 passes) and did not end clean. From pass 20 it moved between 14
and 54 violations. The report of pass 50 holds 26, all shorts of two nets of the engine,
``u_adapt_engine.total_imag[4]`` (met1) and ``u_adapt_engine.best_real[0]`` (met2), with the SRAM
``u_predistorter.gen_tap[0].u_table_bank0.u_macro`` (560.7 to 1,040.5 um in x, 1,036.3 to 1,433.8 um in y).
Their global routes run along the SRAM's lower edge, in the gcell row that it straddles, but the later passes
had taken their wires up to 180 um into it, on layers that it blocks. The antenna check then found 39 nets
(43 pins) over a ratio, and the first antenna round's route began again at 5,118 violations (1,177 after its
fifth pass).

A stage after the route, ``eco-mute-reroute`` (``eco/mute_reroute.tcl``), takes every signal net that the
route's last router report names, removes its wire and routes it again from its global route in a session
of its own, then runs the antenna rounds, fill, extraction and reports of ``flow/eco_route.tcl``. It is
written, and a session of it on a scratch copy passed its reading of a router report and the removal of the
wires before it was stopped in the router's pin access. On the route's database (``make eco-mute-reroute``,
12 threads) it found the 40 violations of the route's last report on three signal nets, routed them again,
and started at 209 violations; after 35 passes it stood at 39, all shorts with the same SRAM, now of
``best_real[8]`` (23) and ``best_real[0]`` (16), and it was stopped there, so it has not run through and its
database was not written.

Antenna rounds
--------------

The released antenna rounds of ``flow/eco_route.tcl`` followed, each with a detailed route of its own:

=======  =========================  ====================  ===================
round    nets over a ratio before   route, first pass     route, last pass
=======  =========================  ====================  ===================
1        39 (43 pins)               5,118                 34 (pass 61)
2        5                          1,213                 40 (pass 62)
3        1                          383                   40
=======  =========================  ====================  ===================

After round 3 no net was over a ratio. The stage then filled, extracted and reported as released: 40 router
violations, 0 antenna violations, 12,853 s in all on 12 threads. Its database, SPEF and reports are the input
of ``eco-mute-reroute``.

Each round's route again ended with shorts against the SRAM: the report of round 1's pass 35 held 65
violations, 56 of them shorts of ``total_imag[4]`` and ``best_real[0]`` with it, and that of round 2's pass 60
held 40, 38 of them with the SRAM (``total_imag[4]`` 26, ``best_real[0]`` 8, ``best_real[8]`` 6).

What the routes show
--------------------

The strip under the north macros holds the engine's registers, so the split patch's cells stand there too.
Two existing nets now reach far across it for the patch: ``_077979_``, a cut point whose driver stands at
(525.7, 1,129.7) um, left of the SRAM, took 38 new loads spread from 950 to 1,116 um in y, and
``u_adapt_engine.total_valid`` took 12. Each is routed again whole, with its old loads. A new buffer by the
new loads, driven from the released net, would leave the released net one more load and keep the rest
inside the patch. The two nets that ended over the SRAM are each a released register output
(``total_imag[4]``, ``best_real[0]``) with one new load 125 um along the SRAM's lower edge.

Timing before the timing ECO
----------------------------

The route stage's extraction, before the released timing ECO rounds: ``core_clk`` setup at ss
-48.582 ns (216 failing endpoints), ``ctrl_clk`` setup at ss -1.496 ns (3, ``cmd_capture``, ``cmd_adapt``,
``cmd_abort``), hold met at ss and ff in every clock (``core_clk`` +0.106 ns at ff). The worst path runs
from ``u_adapt_engine.mute_seen`` through ``eco_mute_34``, the ``nor2_1`` that drives the mute abort's 178
loads (1.107 pF, 31 ns of slew at ss). The patch adds its cells at the synthesized sizes and leaves the
buffering to the released rounds (slew and capacitance repair, then setup and hold), which have not run on
it yet.

Next
----

Routing the same nets again from the same global routes does not clear the strip below the SRAM, where the
engine's ``best_real`` and ``total_imag`` registers stand at 1,002 to 1,027 um in y, just under its lower edge
at 1,036 um. What the next run should change there: a buffer for the new loads of ``_077979_`` and
``total_valid`` (above), so that those two released nets are not routed again through the strip, and new
global routes for the nets that end over the SRAM instead of their old ones. Then the timing ECO rounds,
finishing, the frozen table, goals, views and the sign-off run. The development build keeps the route's outputs under the stage's new
name (``mute_first``), as the route ran before the stage was split in two.
