eco-02: the ECO's repair, legalization and route on the signoff-03 route (probes)
==================================================================================

Probes on the routed database of ``signoff-03`` (``7_route.odb`` and its SPEF of each corner), with scratch
copies of the scripts on two to five threads, while ``signoff-04`` ran. They led to the ECO stage of this
commit; the figures are the repair's own and the router's, not sign-off's.

RSZ-0074 (``eco74``, ``eco74b``)
--------------------------------

``flow/eco.tcl`` of ``signoff-03`` stopped at the setup repair on
``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_147417_/Y' and net
'u_adapt_engine.u_fb_snapshot.web'``. The net is a local net of a ``nand2_8`` with nine loads, whose stored
guides reach every pin. A repair that caught the error and went on in the same session (``eco74``) read WNS
+0.035 ns at once from -1.155 ns, with no move in its table: the stopped move had left the net without
parasitics, and its timing read optimistic from then on. Such a session is not to be trusted. The stage now
runs each attempt in a session of its own (``flow/eco_attempts.sh``): the net named by RSZ-0074 goes into
``reports/eco_dont_touch.txt``, and the next attempt keeps that net and its cells out of the repair. In
``eco74b`` the second attempt repaired with ``web`` kept out: 6 cells sized up, WNS +0.041 ns in the repair's
count.

Slew and capacitance (``eco74c``)
---------------------------------

``signoff-03`` left 535 pins over the slew limit at ss at sign-off. ``repair_design`` on the extracted
parasitics (the same margins as at global route) found 275 slew and 23 capacitance violations and left none,
with 227 cells resized and 6 buffers; the setup repair that followed found 3 endpoints (WNS -0.036 ns, from
-1.155 ns before ``repair_design``) and ended at +0.087 ns with 2 more resizes. No RSZ-0074 stopped it.

Legalization (``eco74c``, ``eco74e``)
-------------------------------------

With every unchanged cell locked (``eco74c``) the upsized cells below the AXI gap found room only far away:
flops moved up to 150 um and the AXI input buffers up to 88 um from their nets. The stage now frees the
unchanged cells within 15 um in x and two rows in y of a changed cell (``eco74e``: 5,381 cells free): the 229
resized cells moved at most 8.2 um, and 541 neighbours moved, by 3.2 um at the median and at most 31 um
(diodes at the top rows). 776 cells and 1,367 nets changed.

The incremental global route of those nets ran over 50 minutes on one thread with the default 50
congestion iterations (``eco74d``, stopped). With five iterations and ``-allow_congestion`` it ended with
overflow left in the region below the AXI gap, which the detailed route resolves, and the whole repair step
took 12 minutes on two threads (``eco74e``).

DRT-1231 (``eco74b``)
---------------------

The ECO route of ``eco74b`` (5 cells changed, 11 nets rewired) stopped in its first iteration on
``u_predistorter.gen_tap[2].x_i_e6[3]`` ``RESET_B``, a flop about 500 um from every changed cell; the same
flop stopped the antenna round of ``antloop-01``. The database gives that pin three preferred access points
(two on li1, one on met1), and no signal pin of the 368,329 in the database lacks one, so the stop is not a
missing access point in the database. With the pin's net (``net11071``, a reset buffer's net) given new wires
in a second session, the route ended after 60 iterations with the 2 violations that the route already had.

An antenna round in the same session then found 230 nets, put in 1,730 diodes (and skipped, with
GRT-0243, the nets that already carry diodes), and its route stopped at the 4th iteration on another flop's
``RESET_B`` (``u_adapt_engine.g_delay[0].sample_in[23]``, ``net10842``). The stage therefore destroys the
wires of every listed net before each detailed route of a session, so that a listed net is routed whole
from its guides in the first iteration of every route.

The cause
~~~~~~~~~

A detailed route of the unchanged ``signoff-03`` route in a new session (no repair, fillers removed) stopped
the same way in its first iteration, on the same pin: the stop comes from the routed database and the
router, not from the ECO's changes. The router stops with DRT-1231 when a worker takes a pin whose shape
reaches into its box but none of whose access points lies in the box. ``RESET_B`` of the ``sdfrtp`` flops
has two li1 ports joined by a met1 port 3.73 um long, whose ends stand 55 nm beyond the access points; the
workers' boxes are made of global-route cells of 6.9 um. Where a cell edge falls within those 55 nm, the box
beyond it holds a sliver of met1 pin and no access point. ``flow/access_straddle.tcl`` lists every pin whose
shape on a routing layer crosses a cell edge with all its preferred access points on one side. On the
``signoff-03`` route it lists 994 pins on 362 nets, nearly all ``RESET_B`` with the 55 nm sliver, among them
both pins that stopped routes here (``x_i_e6[3]`` at the edge at 1,883.700 um, ``sample_in[23]`` at
669.300 um); on the ``signoff-04`` route, 951 pins on 325 nets, among them both pins that stopped its ECO
route. Only some of the listed pins stop a route, those that a worker takes with the net's loaded wires;
a net routed afresh in the session did not stop one. The ECO route now destroys the wires of every listed
net before its first route, so that the router routes them whole from their guides.
