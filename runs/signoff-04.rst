signoff-04: make signoff of 976fcb7 on the route of 6c48bb4
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ``976fcb7``, on ten threads for the backend and
the sign-off command. Its ``build/`` was a copy of the build of a ``make signoff`` of ``6c48bb4`` in a fresh
clone with an empty ``build/``, which had run every stage through the fill of the detailed route. Each stage
is stamped with the digest of its inputs, and ``976fcb7`` changes none of them before the ECO (only
``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_attempts.sh``, ``flow/access_straddle.tcl``, the
Makefile's ECO rules and documents), so ``make`` took those stages as built and started at the ECO. This is the
first full run of the RTL fix (``4beecfa``) and of the flow changes judged at global route in ``band-01`` and
``cts-05``.

The run of ``6c48bb4`` itself went on into its own ECO (the script of ``signoff-03``: 11 cells resized, repair
WNS +0.007 ns), and its ECO route was stopped by hand in its first attempt, by a command meant for a probe; its
make then started the ECO again, and it was stopped. The same copy of its build also served a ``make signoff``
of ``3a0769d``, the ECO of this commit without the pins found before the route; that run's figures are given
below where they differ.

Stages
------

============================  =========  ==============================================================
stage                         seconds    result
============================  =========  ==============================================================
synthesis, scan               106        (``6c48bb4``)
floorplan, grid               8
placement                     1,529      128,144 cells, 501 SRAM pin buffers, 260 port buffers moved to their pins
clock trees, shift repair     458        ``ctrl_clk`` chain 8 cells, +0.025 ns from ``core_clk`` at ss, -0.089 ns at ff
global route                  637        no overflow; -0.254 ns on 34 endpoints; 14 antenna nets after 4,816 diodes,
                                         176 jumpers and 79 long-run buffers
detailed route                4,378      0 violations in the router's count; -0.193 ns on 7 endpoints at ss
fill                          162        47 antenna nets
ECO repair                    123        (``976fcb7``) see below
ECO route, antenna rounds     3,395      one attempt; 0 router violations; 0 antenna nets
finish                        24
============================  =========  ==============================================================

``reports/stage_times.txt`` also lists the 85 s of the stopped ECO of ``6c48bb4``.

ECO
---

``repair_design`` on the extracted parasitics found 192 slew violations and left none, with 164 cells
resized and 5 buffers. The setup repair found 17 endpoints and ended at +0.023 ns in its own count with 8
more resizes (RSZ-0062 for the 0.1 ns margin); no hold violation; no RSZ-0074. Legalization freed 4,887
neighbours; 480 cells and 997 nets changed, the largest move 35.6 um.

``flow/access_straddle.tcl`` found 955 pins on 329 nets that a router box cuts without an access point on one
side (``reports/eco_access_straddle.txt``), nearly all ``RESET_B`` of the scan flops; their wires were destroyed
with the changed nets'. The ECO route then ended in one attempt with no violation in the router's count.
Without that step (``3a0769d``) the same route stopped twice on DRT-1231, on ``u_adapt_engine.metric[2]`` and
``u_halfband_engine.history1_1[302]`` ``RESET_B``, both in this run's list, and routed in the third attempt.

The antenna rounds found 51 nets over a ratio after the ECO route, put in 173 diodes and left 2, then 6
diodes and left none. The ECO's flow extraction read ``core_clk`` setup -0.241 ns at ss on one endpoint and hold
+0.088 ns at ff. 3,411,271 um of wire.

Sign-off
--------

``SIGNOFF FAIL maroon_dpd (not signed off): 26 passed; failed: antenna, clocks, rebuilt; open: slack,
electrical``. The 26 that pass include DRC, LVS, routing, equivalence, RTL against the final netlist,
gate-level simulation (24 runs), coverage, mutants, crossings, power and IR drop, and the nine planted faults.

=============================  ==================================================================================
check                          result
=============================  ==================================================================================
antenna                        no net over a ratio; fails only because ``signoff/pending`` still held its row
clocks                         port registers within 0.5 ns at every corner (the pending row is now stale);
                               2 of 7,510 register clock pins over 150 ps at tt, worst
                               ``u_fb_capture.input_q[7]`` at 238.6 ps
rebuilt                        the hand-off views were not yet committed (``make views-commit`` follows this run)
slack                          setup -0.242 ns at ss in function on 2 of 15,319 endpoints, worst
                               ``u_interp5.term[0].coefficient[0]`` to ``u_interp5.term[5].low[16]``; hold met
electrical, ss                 114 pins over 1 ns of slew, worst ``_154408_/D`` 4.968 ns; 6 pins over
                               capacitance, worst ``input166/X`` 501.1 fF against 353.4 fF
electrical, tt and ff          tt 49 slew and 2 capacitance pins; ff 26 and 1
=============================  ==================================================================================

``runs/signoff.csv`` is this run's record. The worst path of each check, mode and corner is in
``runs/signoff-04-worst-paths.txt`` (``flow/worst_paths.py``).

Own checks
----------

``make signoff`` ended with ``8 passed, 3 failed``. Passed: finish, views (every view check, ``make views``),
``scan-sim`` (eight chains of 1,176/1,177 (four each), 227 and 224 flops flush on the final netlist, 126 s),
``reset-x`` (no unknown bit in 1,400 samples), ``latency`` (12 cycles, limit 14), ``check-utilization``
(0.4814 of the free area at placement, 0.5647 with the final cell area), ``check-floorplan`` and the
port-distance report. Failed:

- ``signoff-run``, the sign-off command above.
- ``check-clocks``: ss and ff pass in both modes; tt fails in both with the two pins above. Mean arrival, skew
  and worst sink slew in ns at ss: ``core_clk`` 4.175/0.681/0.263, ``ctrl_clk`` 4.436/0.426/0.159, ``fb_clk``
  2.211/0.543/0.371; at tt 2.355/0.397/0.163, 2.391/0.225/0.097, 1.253/0.308/0.239; at ff 1.562/0.278/0.118,
  1.542/0.145/0.069, 0.833/0.197/0.168. After routing the ``ctrl_clk`` tree arrives 0.261 ns after
  ``core_clk``'s mean at ss and 0.020 ns before it at ff; the tree stage had printed +0.025 and -0.089 ns
  on placement parasitics (``reports/cts_balance.txt``).
- ``check-no-512-all``: ``FAIL sign-off files name the 512x32 macro:
  build/signoff/maroon_dpd/faults/final_netlist_names_512x32/build.log.cmd``. That file is the planted bad
  input of the check's own ``[[fault]]``; the check now leaves the faults folder out (``fe848c3``), and on
  this run's files it then passes. The kit set-up, the stage logs and the final views name no 512x32 view.

Port distance on ``8_final.odb`` (``flow/port_distance.tcl``, nearest cell of each port's net)::

    edge    ports nearest_max_um port                         farthest_max_um port
    west       90          155.5 test_mode                             156.5 test_mode
    east       63           16.6 fb_clk                                 16.6 fb_clk
    north     112          440.4 ctrl_clk                              481.2 ctrl_clk
    ports_with_nearest_cell_over_100um 2
    ports_without_cells 4 s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]

``signoff-03`` had 503.5 um north and 1,597 um east.

Diagnosis
---------

- Setup. The ECO repairs on the global-route estimates of the nets that it routes again, and the extraction
  after its route reads the worst path 0.26 ns worse than the repair did (``u_interp5``, 15 levels of small
  cells). One round does not see that; a second round on the extraction of the ECO route is the next step.
- Slew and capacitance. The worst pins are on nets that the ECO routed again: ``_071947_``, a ``nor2_1``
  with three loads within 71 um, had 21 fF on the detailed route and 170 fF after the ECO route, and the
  ``clkbuf_1`` that ``repair_design`` put on ``comb_i[6]`` (``load_slew15313``) drives ten diodes over a long
  wire. The ECO's incremental global route ran five congestion iterations and left overflow to the detailed
  router, which detoured such nets in the congested region below the AXI gap.
- Clock slew. Two register clock pins stand over 150 ps at tt: ``u_fb_capture.input_q[7]`` on the
  ``fb_clk`` tree at 238.6 ps and ``u_rotator.advance[0]`` on the ``core_clk`` tree at 163.3 ps; the next is
  124.8 ps. The port registers are within 0.5 ns of their clock's mean arrival at every corner.
- Antennas and the router's count are closed in this run; ``signoff/pending`` no longer holds their rows.
