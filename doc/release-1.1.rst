Release notes, version 1.1
==========================

Version 1.1 of ``maroon_dpd`` adds the DAC mute to version 1.0.1 and repairs four faults that were seen at
the ports. It is laid out anew from its RTL in the outline fixed at RTL freeze, with the flow of version
1.0.1 and the changes below. Its layout is that of ``layout-1.1-07`` (``runs/layout-1.1-07.rst``).

RTL
---

- DAC mute, ``CONTROL[1]`` (``doc/interface.rst``, DAC mute): while it is set, ``dac_i`` and ``dac_q`` are 0
  in every DAC sample and ``dac_valid`` keeps its rate; mute and unmute act at a DAC sample boundary, and no
  table is adapted from a muted amplifier's output.
- An ``UNDERFLOW`` write no longer loses an empty pop at its handshake edge or one core cycle after it; a
  pop at the write's own edge leaves a count of 1.
- ``STATUS`` no longer shows ``BUSY`` low without the outcome's event for one ``ctrl_clk`` cycle.
- A capture that fills just after ``fb_rst_n`` falls no longer holds a cleared feedback word with
  ``SNAPSHOT_VALID`` set.
- A table write honours its strobes: the bytes whose strobes are low keep their contents.

Each repair has a bench run that failed on the RTL before it and passes after it (``underflow``,
``status``, ``fbword``, ``strobes``; ``doc/verification.rst``).

Flow
----

- North pins are met2 rectangles of the minimum width, 0.14 um (``doc/integration.rst``); the router's
  violations between neighbouring pins on the 0.46 um tracks are gone.
- The floorplan stage sets the frozen outline instead of solving it from the cell area.
- Detailed routing and the ECO routes run on fourteen threads; the other stages keep their pinned counts.
- Timing ECO (``doc/floorplan.rst``, Timing ECO): box guides leave out the global-route cells inside an SRAM;
  the repair recovers from RSZ-3009 at a port and from DPL-0036 in the full port band; a third, electrical
  round mends the pins that the second round's extraction reads over the slew or capacitance limit and
  routes their nets again inside their pins' boxes.

Sign-off
--------

Version 1.1 is signed off by its release run, ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
with an empty ``build/``, which has not passed yet; the README's Status gives where it stands. The sign-off
command has passed once on the build of ``layout-1.1-07`` (``runs/signoff-10.rst``).

Figures
-------

The figures of version 1.1 are those of its release run, which has not passed yet. The README gives those
of ``layout-1.1-07`` and ``signoff-10``.

Delivered views
---------------

``views/maroon_dpd.lef``, the Liberty file of each corner and the SDC of each mode, from the final database
of ``layout-1.1-07`` (``make views``, each view checked before it is copied; ``make views-commit``). The pins
and their edges are those of 1.0.1; the north pins are 0.14 um wide in place of 0.28 um. ``make views``
writes the GDS, the netlists and the SPEFs beside them.

Known limits
------------

- Setup at ss has 0.047 ns of margin and hold at ff 0.046 ns at sign-off in ``signoff-10``, after the ECO's
  margins of 0.1 and 0.05 ns on the flow's estimates.
- The port band, twelve rows along the north edge with no row below them in the AXI gap, is 95% full after
  the first ECO round; a later ECO there has little room.
- A net that ``repair_design`` creates in a full ECO round is not judged by the detour guard
  (``doc/floorplan.rst``, Timing ECO); the electrical round mends such a net only once it is over a limit on
  the extraction.
- The ``rtl`` check's comparison is not a full proof: 1,245 of 23,752 compare points rest on random cycles
  in ``signoff-10`` (the check's note), and equivalence is compared with ``scan_en`` and ``test_mode`` low.
