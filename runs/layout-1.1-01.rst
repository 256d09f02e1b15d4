layout-1.1-01: first layout of the 1.1 RTL, stopped in detailed routing
=========================================================================

``make finish`` of the 1.1 RTL (the DAC mute and the four repairs) at ``12fb23f``, in a worktree of its own
with an empty ``build/``, on the pinned thread counts (8 to placement, 10 from the clock trees on). No other
layout run was beside it, and the bench, coverage and mutant runs of the session took at most four cores.

The run was stopped during the fourth detailed-route iteration, because the floorplan stage had solved the
outline from the new cell area (``reports/floorplan.txt``)::

    die_um 2176.50 1451.00
    utilization 0.4817

The outline was fixed at RTL freeze at 2,178.0 x 1,452.0 um, and the hand-off abstract must keep that size.
The die area still met the goal of at most 3,162,457 um2, so no check would have failed on it. The floorplan
stage now sets the frozen outline (``52e63ea``), and the same netlist stands at 48.10% in it
(``runs/layout-1.1-02.rst``).

Stages
------

==================  =======  ========================================================================
stage               seconds  result
==================  =======  ========================================================================
synthesis           183      105,421 cells (105,666 in ``release-1.0.1``)
scan                13
floorplan, grid     6, 7     2,176.5 x 1,451.0 um, solved (not the frozen outline)
placement           2,242    127,750 cells, 760,937 um2; core_clk WNS +0.486 ns (placement parasitics)
clock trees         749      core_clk setup +0.133 ns at ss; hold +0.040 ns (core_clk), +0.050 ns
                             (ctrl_clk) at ff
shift hold          95
global route        1,147    overflow 0, 4,921,024 um; core_clk setup -0.126 ns (16 endpoints,
                             TNS -0.884 ns) at ss; ctrl_clk hold -0.005 ns (1 endpoint) at ff
detailed route      stopped  59,719, 34,310 and 32,596 violations after iterations 0 to 2
==================  =======  ========================================================================

The stage times are longer than those of ``release-1.0.1`` on the earlier machine (placement 1,722 s, clock
trees 354 s, global route 469 s). The detailed route took 13 min 49 s, 11 min 52 s and 15 min 14 s for its
first three iterations (2 h 15 min of CPU for the third). ``route-02`` on the 1.0 netlist had 62,555
violations after iteration 0 and 10,222 after iteration 3, and ended its 64 iterations in 79 minutes.

Not checked in this run: everything after global route (the router's count, extraction, the ECO rounds,
antennas, the views and the sign-off command).
