eco-01: first timing ECO on the routed database (stopped)
=========================================================

``flow/eco.tcl`` on the ``route-02`` database with its extracted SPEF of each corner (14 threads), run by hand
with the stage's environment; ``make eco`` runs the same script. It is not yet part of the chain to GDS.

The first try stopped at once: the resizer needs wire resistance to judge buffers (``RSZ-0089``), so the
script now sets the kit's wire RC as the other stages do. In the second try the repair went through:

- setup at ss_100C_1v60 with a 0.05 ns margin: 6 endpoints, 5 cells sized up, WNS +0.083 ns in the
  repair's own count;
- hold at ff_n40C_1v95 with a 0.03 ns margin: 9 endpoints, 13 hold buffers, WNS +0.037 ns;
- 18 cells new or changed, 40 nets given new wires (``reports/eco_changes.txt``); every other cell was
  locked during legalization.

The incremental detailed route then stopped in its first iteration::

    [ERROR DRT-1231] Pin u_interp5.sum_low\[31\]$_DFF_PN0_/RESET_B does not have access point

A third try also gave new wires to the nets of every cell within 3 um of a changed one (272 cells, 594
nets). The repair was the same, and the router stopped on the same pin in the same iteration, so the cause is
that pin's access, not the old wires; the change was taken out again. The next step is to find which new or
resized cell stands over that pin's access and to keep new cells off such sites (padding, or legalization
with the router's pin access in view).

No ECO database was written, and none of these figures comes from extracted parasitics of a routed result
or from sign-off.
