eco-04: slew repair on the extracted wires in both ECO rounds
=============================================================

``signoff-06`` left ``electrical`` open at ss (94 slew pins, worst 1.670 ns; 2 capacitance pins), and the
probes of ``eco-03`` traced it to three causes: ``repair_design`` judges its fixes on its own wire estimate,
not the extraction; the incremental global route doubles some nets; and ``clkbuf_1`` buffers that the repair
puts in exceed their limits once routed. Its best probe (``eco5``) left 58 violator lines, worst 1.26 ns, all
on drivers that have no larger size. This record covers the change that puts those fixes into both ECO rounds
and the two runs that led to its final form. The figures are the flow's own (its extraction after each ECO
route, its repair and router counts), not sign-off's; ``signoff-08`` holds sign-off's.

The change (``b1e89f8``, ``344b134``; ``flow/eco_fixes.tcl``, sourced by ``flow/eco.tcl``)
-------------------------------------------------------------------------------------------

- Slew repair on the extracted wires, after ``repair_design`` (three passes) and again after the setup and
  hold repairs (two passes): each pin that the timing on the extracted parasitics reads over 85% of the
  slew limit has its driver sized up one step of its family. A driver with no larger size gets a buffer
  that drives all of its loads: a logic cell gets a ``buf_8`` beside it; a buffer of size 12 or 16 gets a
  ``buf_16``, and a port cell (kept where it stands, see ``eco-03``) a ``buf_8``, halfway to the centre of
  the loads. A net so split is not judged again in the same session, since its extraction no longer
  matches its pins.
- Box guides: after the incremental global route, each rewired net whose guides grew to more than 1.5 times
  their length plus 50 um, and each net from a driver to its new buffer, keeps its li1 guides and gets one
  guide on each of met1 to met4 over its pin box widened by one global-route cell.
- ``clkbuf_1`` and ``buf_1`` kept out of the ECO's repairs.
- The ``dont_touch`` marks of the repair taken off before the database is written, so that the final
  database carries none.

First form (``b1e89f8``): buffers halfway, new nets without box guides
----------------------------------------------------------------------

``make signoff`` of ``b1e89f8`` in a clean clone, on a copy of the ``signoff-06`` build (stages up to fill
unchanged by their input digests), ten threads. The first round's repair changed 921 cells (7,948 free to
move, 1,922 nets rewired) in 149 s; the slew step found 802 pins over 85% of the limit, sized up 130
drivers and split 30 nets. The route took 3,441 s (0 violations; antennas 54 to 4 to 0). On the round's
extraction: 79 violator lines (``signoff-06``'s first round: 199), but the worst were the inputs of three
of the new buffers, 5.09 to 6.52 ns, and ``core_clk`` setup was -0.363 ns at ss (``signoff-06``'s first
round: +0.087 ns).

Those three buffers split the nets of the AXI input cells ``input145``, ``input138`` and ``input156`` at
the north edge: halfway to their loads lies in the rowless AXI gap, so the legalization put each buffer at
the gap's foot, about 520 um below its port cell. The incremental global route then gave the new net from
the port cell to the buffer guides of about 5,100 um (``eco_slew_net15374``: 5,108 um of guides for a pin
box of 521 um; the split net itself, ``net145``, 1,097 um for 223 um), and the port cells drove 0.69 to
0.76 pF. The box guides of ``eco-03`` judged only nets that existed before the round, so they passed over
these. The run was stopped in its second round.

A probe of the same form on the second round only (``probe6``: the first round's result of ``signoff-06``,
four threads) split the same port nets and read the same: 12 violator lines after its route (4,507 s),
worst 6.30 ns at ``eco_slew_buffer15375/A``, three capacitance pins at the port cells (up to 0.73 pF
against 0.35 pF), setup +0.075 ns. Every other violator of ``eco5`` was gone but one ``a21oi_4`` net at
1.01 ns, whose buffer halfway left the cell half the wire.

Second form (``344b134``)
-------------------------

A logic cell at its largest size now gets its buffer beside it, and every net from a driver to a new
buffer gets box guides. ``make signoff`` of ``344b134`` in a clean clone, on a fresh copy of the
``signoff-06`` build, ten threads; the stages up to fill were taken as built.

First round (``7_eco1``, 139 s; route 5,002 s): 932 cells changed, 7,854 free to move, 1,909 nets rewired;
the slew step sized up 130 drivers and split 30 nets (8 of them port nets), and 163 nets got box guides
(every new net among them: ``eco_slew_net15377``, for example, 41.4 um of guides on a pin box of
20.7 x 27.6 um). The route ended with 0 violations; antennas 54 to 3 to 0. On the round's extraction:
78 violator lines, worst 1.83 ns (the loads of ``net15346``, below), no capacitance pin; ``core_clk``
setup +0.088 ns at ss, hold +0.107 ns at ff.

Second round (``7_eco2``, 118 s; route 4,773 s): 99 cells changed, 778 free to move, 209 nets rewired; 16
drivers sized up, 3 nets split, 42 nets given box guides. 0 router violations; antennas 6 to 1 to 0. On the
round's extraction: 6 violator lines at ss, worst 1.26 ns, all on one net; no capacitance pin; setup
+0.112 ns at ss (``core_clk``), hold +0.069 ns at ff (``ctrl_clk``), 0 router and antenna violations.

The six pins are the loads of ``net15346`` (``_184532_/B``, ``_184367_/B``, ``_184441_/B``, ``_184514_/B``,
``_184667_/B`` and a diode): the placement's ``buf_16`` ``wire15347`` in the port band at the top of the AXI
gap drove them about 450 um below, across some 290 um of the channel; the second round split the net with
a ``buf_16`` halfway, which the legalization put at the gap's foot. Why a ``buf_16`` there still gives
1.26 ns was not traced in this session (its output net was not inspected). A buffer for each cluster of
the loads is the next step; it was not tried.

The two ECO routes took 2 h 43 min together, against 56 min in ``signoff-06``: the rounds now rewire
more nets (1,909 and 209, against 976 and 211), and each antenna round reran the router's later passes
slowly (the first round's antenna route stayed at 7 violations for several iterations).
