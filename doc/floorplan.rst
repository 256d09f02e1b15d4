The block is one flat partition with eight 256x32 macros. Its floorplan follows the data flow. Ensemble
samples enter on the west edge, the predistorter's taps run west to east between their table banks, and the
DAC and feedback ports leave on the east edge toward the analog front end. The AXI4-Lite bus comes in from the
north. The flow builds it in stages, each with a checkpoint under ``build/maroon_dpd``: kit set-up, synthesis,
scan replacement, floorplan with macros and pins, power grid, and placement with scan stitching. Clock tree
synthesis, routing and the hand-off views are later stages and are described here only as planned.

Outline
~~~~~~~

The core holds the scan-inserted cells at 48% of the area that the macros and their halos leave free, and the
die is 1.5 times as wide as it is tall. Each macro is 479.78 by 397.5 um and has a 10 um halo, so the macros
and halos take 8 x 499.78 x 417.5 = 1,669,265 um\ :sup:`2`. With a 5 um margin between die and core, the die
height H solves

    (1.5 H - 10) (H - 10) = A / 0.48 + 1,669,265 um\ :sup:`2`

where A is the scan-inserted cell area, measured in the scan stage's database. H is rounded up to a whole
micron, and the core edges then snap to the site and row grid, so the utilization lands within a few tenths of
a point of 48%. The floorplan stage sets the outline that this gave for the frozen netlist, and writes the
utilization of the netlist that it places to ``reports/floorplan.txt``.

===============================  ==========================
item                             value (``place-03``)    
===============================  ==========================
scan-inserted cell area A        699,104 um\ :sup:`2`
die                              2,178.0 x 1,452.0 um
core                             2,167.5 x 1,438.9 um
free area (core less macros)     1,449,536 um\ :sup:`2`
utilization                      48.2%
arrangement                      unturned rows
===============================  ==========================

The netlist of ``place-03`` has 105,332 cells (7,510 flops), well above the planned 36,000, and its area sets this
outline. It is the frozen netlist, so this is the frozen outline (RTL freeze in the specification). Release
1.1 synthesizes to 105,421 cells (105,666 for 1.0.1) and is placed in the same outline.

Macro arrangement
~~~~~~~~~~~~~~~~~

The macros stand in two rows of ``TAPS`` + 1 with one channel between them. The reference snapshot stands at
the west end of the north row and the feedback snapshot below it. Each tap's two banks face each other across
the channel in one column, bank 0 in the north row and bank 1 in the south row, and the tap columns run west to
east in tap order like the delay line. The north row is placed R0 and the south row MX, so port 0 (pins on the
macro's bottom and left edges) faces the channel in both rows. The script finds each macro's role by its
instance name, never by its position in the netlist.

The arrangement is chosen to fit the outline, never the other way round. The script tries three arrangements
in order and takes the first that fits:

1. Unturned rows. This needs 2 x 10 + 4 x 479.78 + 2 x 20 + 50 = 2,029.1 um of core width, which 48% gives
   for a scan-inserted cell area of about 0.513 mm\ :sup:`2` or more.
2. The two snapshot macros turned a quarter (R90 in the north row, MYR90 in the south row) at the west end,
   which needs 1,946.8 um and fits from about 0.409 mm\ :sup:`2`.
3. Every macro turned a quarter with 75 um gaps, for smaller netlists.

An arrangement must also leave a channel that holds all the logic at 70% local density, that is at least
A / (0.7 x core width) tall. A turned macro faces its data pins east and its control pins toward the channel,
and its met4 supply pins then run parallel to the met5 straps. We therefore adopt a turned arrangement only
after a routed trial shows clean access to every pin of the turned macros. The first full netlist is large
enough for arrangement 1, so no macro is turned.

Spare width is shared evenly among the gaps between columns when each gap then gains at least 14 um, and
otherwise goes to the AXI gap alone. The gap nearest the middle of the die is widened to at least 50 um for the
AXI bus. Both rows stand one halo from the core edge. The plan had the north row 30 um lower, with a band above
it in which the AXI wires would converge on the gap. In ``place-03`` the placer filled that band and the
AXI gap with the register file (1,884 and 2,001 cells), whose fields then had to pass the gap to reach the
channel, and global routing in ``route-01`` overflowed on 3,920 edges around the gap. The band is therefore gone, and the AXI
pins stand over the gap itself.

Halos and channels
~~~~~~~~~~~~~~~~~~

Every macro keeps a 10 um halo, in which rows are cut. Macros stand one halo from the core edge and two halos
(20 um) from each other, because all four sides of the macro carry pins. A gap between macros is either fully
covered by halos or at least 14 um wider than them, so no row shorter than the tap distance is left beside a
macro. Soft placement blockages 30 um deep cover the mouths of the wider gaps, where gap wires meet the channel,
to keep the placer from filling them. Repair buffers may still go there. The AXI gap has no rows below the
port band at its top, so that the gap carries only the bus and ``ctrl_clk`` and the register file sits in the
channel below its mouth. A hard placement blockage there was tried first: the global placer ignored it and put the AXI
port registers at the top of the gap, out of the legalizer's reach (``place-04``).

The port-1 pins of each macro lie on three of its sides. Port 1 is deselected, and the flow ties each of its
inputs with its own tie cell, placed by the tie repair beside the pin it drives.

Pins
~~~~

Pins are placed one by one in a fixed order, evenly spaced, on met3 on the west and east edges and on met2 on
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - edge
     - pins, in order
     - span
   * - west
     - ``ens0_*``, ``ens1_*``, ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``ens2_*``
     - the channel, 10 um in from its edges (north to south)
   * - east
     - ``dac_*``, ``fb_clk``, ``fb_rst_n``, ``fb_i``, ``fb_q``, ``scan_out[7:0]``
     - the channel, 10 um in from its edges (north to south)
   * - north
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``ctrl_clk``, ``irq``, ``s_axi_ar*``, ``s_axi_r*``
     - the AXI gap between its halos (west to east)

The 116 north pins stand one met2 track apart, and the floorplan stage stops if the gap between the halos is
narrower than 1.25 met2 tracks a pin. Only the AXI bus and ``ctrl_clk`` cross the north row. Each clock pin
keeps a free track on each side. It was made for the double spacing of the clock nets' non-default rule,
beside which the router counted two met2 spacing violations at ``ctrl_clk`` up to ``signoff-03``; the clock
nets now take the default rule (``flow/cts.tcl``), and the detailed route of ``signoff-04`` ended with no
violation in the router's count.

Each signal port meets one buffer (``sky130_fd_sc_hd__buf_4``, resized by the repair that follows), inserted
before global placement so that the placer spreads the buffers with their logic. A ``scan_in`` port has no
load before the chains are stitched, so its chain starts at a buffer added beside its pin after stitching, and
``scan_out`` keeps the buffer that stitching puts beside the last flop. Without port buffers, ``signoff-01``
found AXI inputs driving logic straight from the pin: 546 fF on ``s_axi_wdata[21]`` against 199 fF, 4.41 ns
of slew and 92 ports with no buffer. In ``full-01`` the buffers came after global placement and those of the
106 north pins were stacked in the top channel rows under the AXI gap; the incremental global route after
the antenna diodes then ran for over 90 minutes in that spot without ending. Placed by the global placer, the
buffers stood up to 820 um from their pins in ``signoff-02``, drawn towards their logic, and the long port nets
gave most of the slew and capacitance misses. After global placement and stitching, each buffer is therefore
moved to the row point nearest its pin, before the repair and legalization (``portpin-02``: the route after
the diodes took 2 minutes). A north port net then still ran about 450 um down the rowless gap to its buffer.
The gap therefore keeps a band of 12 rows under the pins, the port band, in which the north buffers stand
within 50 um of their pins (``band1``). Global placement runs with the band's rows taken out, since with them
the placer filled the band with AXI decode logic, 24 registers and about 80 gates, that the legalizer then
pushed down the gap. The ``scan_out`` buffers move to their pins like the others. Clock ports get their
buffers in the clock-tree stage.

The placer also puts the drivers and loads of the SRAM pins in the middle of the channel, up to 640 um from
the pins (``portpin-02``: 286 of 456 inputs and 52 of 256 outputs had no cell within 100 um). Such nets gave
140 of the 237 antenna nets of ``signoff-02``, long met4 into an input of 0.06 um\ :sup:`2`, and the
capacitance miss on ``dout0``. Each SRAM signal pin whose net has no other cell within 40 um therefore gets a
buffer at the nearest row point after global placement (515 in ``band1``).

Power grid
~~~~~~~~~~

The grid has met1 rails along the rows, met4 straps over the channel and the gaps, and met5 straps
across the whole die and over the macros. Signals use met1 to met4, and met5 carries power only. The met5 straps
meet each upright macro's met4 ``vccd1`` and ``vssd1`` pins on its east and west sides. Both supplies enter at
the met5 strap ends on the west and east edges, which are the block's supply pins.

======  ===========  ========  ===========================================================
layer   width (um)   pitch     purpose
======  ===========  ========  ===========================================================
met1    0.48         rows      rails under the cells
met4    1.6          55.2 um   straps over the cell area, 60 met4 tracks apart
met5    6.4          60 um     straps across the die and over the macros
======  ===========  ========  ===========================================================

The limit is 3% static drop on each rail, 54 mV of 1.8 V at the typical corner. The macros are taken at 6 mW
each, 48 mW in all, and the logic at its vectorless figure at placement (0.1 toggle rate on every input, typical
corner), which is pessimistic for this datapath and stands until the workload's activity is available. The block
then draws I = P / 1.8 V. Nearly all of the drop is on met5, whose straps run the full die width L and are fed at
both ends. Each strap of one net carries the current of a band p tall, I p / H, and a uniformly loaded line fed
at both ends drops an eighth of its current times its resistance at the middle:

    dV5 = (I p / H) x (0.0285 ohm/sq x L / w) / 8

A met4 strap carries the current of a 55.2 um strip between met5 straps 60 um apart, and a met1 rail that of
one row between met4 straps. We give met5 half of the budget, 27 mV, and keep the rest for the vias, the
spreading into the channel and the uneven load.

===================================  ==============================================
quantity                             value
===================================  ==============================================
logic power, vectorless estimate     626 mW
macro power                          8 x 6 mW = 48 mW
total current I                      674 mW / 1.8 V = 374 mA
met5 strap resistance                0.0285 x 2,160 um / 6.4 um = 9.62 ohm
largest met5 pitch for 27 mV         27 mV x 8 x 1,440 um / (374 mA x 9.62 ohm) = 86 um
met5 drop at 60 um                   18.7 mV (1.04%)
met4 drop                            0.09 mV
met1 drop                            0.03 mV
===================================  ==============================================

We take 60 um, inside the limit, so that every macro (397.5 um tall) is crossed by six straps of each net and
draws its 3.3 mA through at least twelve via stacks. A 3.2 um strap at 96 um, the first grid we drew, would
have dropped 60 mV at this current. The drop figures are estimates from a vectorless power figure at placement.
Sign-off measures the drop on the routed block with the workload's activity.

Clock trees
~~~~~~~~~~~

The plan below was fixed with the floorplan; ``flow/cts.tcl`` and ``flow/cts_shift.tcl`` build it.

* ``core_clk`` enters on the west edge in the middle of the channel. Its tree takes every flop of the core
  domain and every macro's ``clk0``, and balances macro and flop arrivals for the table read. Each table read
  is one cycle from the registered address to the read data registered at the macro outputs, inside the macro's
  half-cycle read, so the macros must not be clocked early against the flops.
* ``ctrl_clk`` enters on the north edge among the AXI pins. Its tree is delayed at its root to match the
  ``core_clk`` insertion delay, because every register field crosses from the control domain into the core as a
  single ``core_clk`` cycle, and the two trees must agree so that those paths need little hold repair.
* ``fb_clk`` enters on the east edge and has its own tree over the feedback capture.
* Clock gates (``sdlclkp``) are instantiated in the RTL and their test enable is ``scan_en``.
* The tree builder buffers its own wires every 150 um, so every branch of a tree has the same depth, and it
  uses ``clkbuf_16`` only. A leaf takes at most eight sinks, a fanout limit that the stage sets for the
  builder alone. Buffering the wires after the tree instead (every 300 um up to ``signoff-02``) made paths of 7
  to 20 buffers and 2.2 ns of register skew at ss (``cts-05``).
* The macro tree has ten sinks and the builder serves them from two branches, so each SRAM ``clk0`` pin
  farther than 60 um from its driver gets a ``clkbuf_8`` at the nearest row point.
* The builder hangs a register that no leaf cluster takes on the trunk net above it (``signoff-04``:
  ``u_fb_capture.input_q[7]`` 691 um from its ``fb_clk`` trunk buffer, 239 ps at tt after routing). Each
  register clock pin on a net that also drives a tree buffer and farther than 60 um from that net's driver
  gets a ``clkbuf_8`` at the nearest row point as well (7 pins, ``reports/cts_trunk_sinks.txt``, ``eco-03``).
* The ``ctrl_clk`` delay chain is grown one ``clkbuf_2`` at a time. Each cell is legalized as it goes in, and
  the arrivals are read from the legal placement, until the next cell would overshoot ``core_clk``'s mean
  arrival at ss_100C_1v60 by more than the remaining shortfall. ``reports/cts_balance.txt`` gives the match
  at ss and at ff.
* Timing is repaired in function at the slow and fast corners, and hold once more in shift. In shift each
  chain link runs from one flop's ``Q`` to the next flop's scan input, and neighbours in a chain can sit on
  leaves far apart in the tree.

Scan chains
~~~~~~~~~~~

Synthesis maps every register to a plain flop, and the scan stage replaces each one by its scan twin under the
same name (``dfrtp`` by ``sdfrtp``, ``dfstp`` by ``sdfstp``), with its scan enable on ``scan_en``. After
global placement the flops are stitched by location into eight chains. Chains 0 to 5 take the ``core_clk``
flops, cut into six horizontal bands of equal count. Chain 6 takes the ``ctrl_clk`` flops and chain 7 the
``fb_clk`` flops, so no chain changes clock and no lockup latch is needed. Within a chain the flops are ordered
in 40 um columns from west to east, alternately up and down. Each chain starts at its ``scan_in`` pin on the
west edge and ends through a buffer at its ``scan_out`` pin on the east edge. A chain never ends on a
synchronizer's first stage (``sync_stage1`` in ``dpd_sync_2ff`` and ``dpd_reset_sync``), since that stage would
then drive a port as well as its second stage. The stage writes the order of every chain to
``reports/scan_chains.txt``.

Antennas
~~~~~~~~

The SRAM's LEF gives its pins no gate area, so the kit set-up's run-time copy gives each SRAM input 0.06 um2
and the antenna checker sees those nets. Diodes (``sky130_fd_sc_hd__diode_2``) are inserted in one round at
global route, with a ratio margin of 30% for the detour that detailed routing adds. The repair gives a gate
at most ten diodes and leaves a net that needs more over its ratio (GRT-0243), so a cell input still over a
ratio after the diodes gets a ``buf_4`` beside it, and one more diode round takes the nets that changed
(``band-01``: 53 nets to 16 at global route). The detailed route moves wires between layers, so the ECO
stage runs antenna rounds on the routed wires (below). A repair round in ``route-02`` added 1,578 diodes and
left the same 226 nets, most of them long met4 wires into SRAM inputs and port nets, which the buffers at the
SRAM pins and the port band now shorten. Scripted rounds on the ``signoff-03`` route (``antloop-01``,
``eco-02``) added about 1,730 diodes, and their incremental detailed routes stopped on pins without an access
point (DRT-1231), which the ECO stage now handles in a new session. The AXI gap has no rows, so a diode for an SRAM pin at the top of the
macro row beside it can land where no row lies within the placer's reach. ``flow/antennas.tcl`` then moves
that diode to the driver of its net, where it protects the same metal, and legalizes it; each such move is
listed in the stage's report.

Timing ECO
~~~~~~~~~~

The routed and extracted database goes through three rounds of repair before the final database is written
(``flow/eco.tcl``, ``flow/eco_route.tcl``, run by ``flow/eco_attempts.sh``): the first from ``7_route.odb``
to ``7_eco1.odb``, the second from ``7_eco1.odb`` and its extraction to ``7_eco2.odb``, and the third, an
electrical round (below), from ``7_eco2.odb`` to ``7_eco.odb``; the reports of each round begin with
``eco1_``, ``eco2_`` or ``eco3_``. One round repaired on the global-route estimates of the nets that it
routed again, and the extraction of its route read the worst path 0.26 ns worse (``signoff-04``); a second
round on that extraction ended at +0.042 ns (``eco-03``). Each round reads the SPEF of each
corner, repairs slew and capacitance (``repair_design``, the margins of the global-route stage), setup at
ss_100C_1v60 with a margin of 0.1 ns and hold at ff_n40C_1v95 with a margin of 0.05 ns. Legalization then
moves the new and resized cells and the unchanged cells within 15 um in x and two rows in y of them, with
every other cell locked, so that an upsized cell in a full region takes room from its neighbours instead of
moving far from its net (``eco-02``). Every cell on a port's net stays as it is, out of the repair and the
legalization: when the first round sized up an AXI input buffer, the legalization moved 30 buffers within
the port band, and the new global routes of their nets down the AXI gap ran up to four times as long
(``eco-03``). Each net that gains, loses or moves a pin gets a new global route in
place of its wire, with five congestion iterations and the remaining overflow left to the detailed router.
The incremental global route still doubles the length of some nets in the congested spot of the channel
(19 nets in ``eco-03``), which the second round's repair then reads from the extraction. A net whose new
global route runs more than half as long again as before, and both nets of each split that the slew repair
makes, get in place of their guides one box over their pins, widened by one global-route cell, on each of
met1 to met4 (``reports/eco1_detours.txt``). The box leaves out the cells that lie more than one cell inside
an SRAM, which blocks met1 to met3 and carries its supply pins on met4; boxes that covered an SRAM ended the
first round's route with 275 shorts against it (``layout-1.1-05``).

The repair can stop on RSZ-0074, when the incremental global route of a net that one of its moves touches
does not reach all the net's pins (``signoff-03``); that net is then left without parasitics and reads
optimistic for the rest of the session. The stage keeps that net and its cells out of the repair
(dont_touch) and starts the repair again from the routed database in a new session, up to eight times;
``reports/eco1_repair.txt`` lists each attempt and ``reports/eco1_dont_touch.txt`` the nets so kept (``eco2_``
for the second round). The hold repair can also stop on RSZ-3009, when it picks a port as the driver to
buffer: every cell on a port's net is kept, so it finds no load to put behind a buffer (the second round of
``layout-1.1-06``, at ``s_axi_wstrb[0]``). The next attempt then keeps the ports' own nets out as well, and
the repair buffers such paths behind the port buffers; on RSZ-3009 at a cell's pin it keeps that pin's net
out. The port band has no rows below it in the gap, so the legalization can move a cell only within its
twelve rows. In 1.1 the first round filled it from about 89% to 95% (an OpenROAD query of the cell widths
in its rows, ``layout-1.1-06``), and the second round's resized and new cells there found no site
(DPL-0036). When every cell that the legalization fails on stands in the band, the next attempt keeps every
cell of the band as a port cell: not resized, locked, and split by a buffer halfway to its loads where its
slew needs it. The two requests are the lines ``=port_nets`` and ``=port_band`` of the list of kept nets.

The detailed router routes the changed nets again. It stopped on pins of nets that the repair did not
touch (DRT-1231, first seen in ``eco-01``; in ``eco-02`` on a flop's ``RESET_B`` about 500 um from every
change): a router box that takes a sliver of a pin's met1 shape and none of its access points. Such pins
are found before the route (``flow/access_straddle.tcl``, ``reports/eco1_access_straddle.txt``) and their nets
lose their wires, so that the router routes them whole in its first iteration. Should the router still stop
on DRT-1231, the stage lists that net, destroys its wire before every detailed route of the next session,
and starts the route again, up to eight times; ``reports/eco1_route.txt`` lists each attempt and
``reports/eco1_rewire.txt`` the nets so treated. The same session then runs up to three antenna rounds on the
routed wires: check, diodes (``flow/antennas.tcl``), incremental detailed route, check, until no net is over
a ratio or a round leaves as many as it found; each round's reports are ``reports/eco1_antennas_round*.rpt``.
Fill, the antenna check and the extraction follow, and the third round's ``7_eco.odb`` with its SPEF is the
routed result that the finishing stage and the hand-off views read.

The third round runs ``flow/eco.tcl`` with ``ECO_MODE=electrical``. In 1.1 the second round's extraction
still read 8 pins over the slew limit and 1 over the capacitance limit at ss, on two nets that the second
round's ``repair_design`` had given new buffers (``layout-1.1-07``): ``wire15341``, a ``clkbuf_2``, drove
2,069 um of wire to pins 245 um apart (0.39 pF, 3.30 ns), because the incremental global route had sent the
new net 550 um south and back, and the guard above judges only nets that had a route before the repair.
The electrical round reads the pins over 90% of the slew limit and over the capacitance limit on the
extraction (``reports/eco3_over_limits.txt``), sizes each one's driver up by one step or splits its net as
the slew repair does, and routes every net with such a pin again inside the box of its pins, whatever its
length. It runs neither ``repair_design`` nor the setup and hold repairs. Its route, antenna rounds, fill and
extraction are those of the other rounds. Without ``ECO_MODE`` the script runs the commands of the two full
rounds as before.

Checks
~~~~~~

``make place`` fails on a constraint that matches nothing (any warning while the SDC is read), an unconstrained
endpoint, a loop or a clock conflict found by ``check_setup``, a macro that leaves the core, sits off the site
grid or overlaps another, an illegal cell placement, and an unconnected supply pin or grid. The unclocked-pin
check is written to ``reports/place_unclocked.rpt`` without stopping the flow, because each macro's port-1 clock
pin is tied low and counts as an unclocked register clock. ``flow/check_floorplan.tcl``
then holds the placed database to the targets above: utilization within half a point of 48%, the die's aspect,
halos and clearances, macro rows, orientation and column order, pin sides and spans, the eight chains with
their clocks and ends, and signals on met1 to met4 only. ``flow/check_no_512.sh`` fails when the platform, a
stage script or a stage log names the withdrawn 512x32 macro.
