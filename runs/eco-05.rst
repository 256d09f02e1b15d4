eco-05: box guides on both nets of each slew split
===================================================

``signoff-08`` left ``electrical`` open at ss on six pins, all loads of one net, and ``eco-04`` did not
trace why. This record covers that trace, on the build of ``signoff-08``, and the change that it called for.
The figures are the flow's own (its extraction after each ECO route, its repair and router counts), not
sign-off's; ``signoff-09`` holds sign-off's.

The cause
---------

A probe read the final ECO database of ``signoff-08`` (``7_eco.odb``) with its ss SPEF and printed the
violating net. ``net15346`` is driven by ``eco_slew_buffer15385``, the ``buf_16`` that the second round's
slew repair put in: the legalization had placed it at (979, 1002) um, beside its seven loads (six
``nand2_1`` and a diode between (772, 951) and (1061, 994) um, a half-perimeter of 341 um), yet the net
carried 0.49 pF of wire (``report_net``), against 0.08 pF for ``net15347``, its neighbour split the same way.
Read on the round's database before its detailed route (``7_eco_repaired.odb``), ``net15346`` had 3,464 um
of global-route guides for its 341 um; ``net15347`` had 876 um for 220 um.

The box guides of ``eco-04`` are given to a rewired net whose guides grew to more than 1.5 times their
length before the incremental route, and to the net from a driver to its new buffer. The net from the new
buffer to the loads keeps the old net's name, and its length before the route was that of the old net,
which ran from the port band at the top of the AXI gap down to the loads: 3,464 um did not count as growth,
so the net kept the incremental route's detour, and the detailed route followed it.

The change (``d2b1c1e``, ``flow/eco_fixes.tcl``)
-------------------------------------------------

Both nets of each split, the buffer's input net and its output net, get the box guides whatever their
length. Nothing else in the flow changed.

The run
-------

``make finish views`` of ``d2b1c1e`` in a clean clone, on a copy of the ``signoff-08`` build, ten threads;
the stages up to fill were taken as built (their input digests are unchanged), and 94 min in all.

First round (``7_eco1``, 135 s; route 3,099 s): as in ``signoff-08``, 932 cells changed, 7,854 free to move,
1,909 nets rewired, 30 nets split; 182 nets given box guides (163 in ``signoff-08``: the difference is the
output nets of the splits). One route attempt, 0 router violations; antennas 47 to 4 to 0. On the round's
extraction: 82 violator lines at ss, worst 1.75 ns (``signoff-08``: 78, 1.83 ns); ``core_clk`` setup
+0.042 ns at ss, ``ctrl_clk`` hold +0.049 ns at ff.

Second round (``7_eco2``, 132 s; route 1,587 s): 120 cells changed, 826 free to move, 234 nets rewired; 15
drivers sized up and 3 nets split (``net15346`` and ``net15347`` again, each with a ``buf_16``); 49 nets
given box guides, both nets of each split among them (``net15346``: 3,416 um of guides before the box, box
310.5 x 96.6 um). One route attempt, 0 router violations; antennas 6 to 0. On the round's extraction: no
slew or capacitance violator at ss (the worst slew 0.85 ns at ``_153355_/B``), ``net15346`` at 0.11 pF of
wire; ``core_clk`` setup +0.108 ns at ss, ``ctrl_clk`` hold +0.065 ns at ff.

The two ECO routes took 78 min together (``signoff-08``: 163 min). The finishing stage took 24 s and the
views about six minutes, each view checked.
