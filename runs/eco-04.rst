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
buffer gets box guides. The run is ``signoff-08``.
