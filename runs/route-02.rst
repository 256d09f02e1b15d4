route-02: detailed routing, fill and extraction
===============================================

Detailed routing ran on the ``groute-05`` database with commit ``a09cb05`` (14 threads), and the antenna
check, fill and extraction with commit ``e299c02``.

Detailed routing
----------------

``detailed_route`` on met1 to met4 with the global route's guides: pin access and track assignment in about
four minutes, then 64 optimization iterations in 79 minutes (8 h 10 min of CPU, 7.75 GB at the peak)::

    [INFO DRT-0199]   Number of violations = 62555.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 10222.     (iteration 3)
    [INFO DRT-0199]   Number of violations = 277.       (iteration 8)
    [INFO DRT-0199]   Number of violations = 28.        (iteration 17)
    [INFO DRT-0199]   Number of violations = 2.         (iterations 50 to 64)
    Total wire length = 3414744 um.
    Total number of vias = 793864.

Wire by layer: met1 1,117,189 um, met2 1,068,154 um, met3 869,058 um, met4 360,341 um. The two violations
left are met2 spacing at the north edge, x 1,089.2 to 1,089.8 um, between the ``ctrl_clk`` port wire and the
pins of ``s_axi_bvalid`` and ``irq`` beside it. ``ctrl_clk`` carries the clock nets' non-default spacing, and
its neighbours stand one track away. Sign-off's routing check holds such nets to the LEF's spacing and
passed (``signoff-01``). The database after this step is ``7_route_detailed.odb``.

Antennas after detailed routing
-------------------------------

``check_antennas`` on the routed wires: 226 nets and 240 pins over a limit. A repair round with a 10% margin
then put 1,578 diodes, moved 16 of them that stood outside the rows (all on ``net13153``, the ``clk1``
tie-low of tap 0 bank 0, as in ``groute-05``), and the detailed route after it (10 minutes) left 2
violations. The check then found the same 226 nets and 240 pins: the repair skips nets that already carry
diodes (``GRT-0243``), and most of the remaining ones do. That round was dropped from the flow. Its log is
``logs/7_route_with_antenna_round.log``; its database was never written, since the stage then stopped on the
padding check below.

The worst nets (sign-off's antenna report) are met3 runs into flop and gate inputs, for example ``_000188_``
into ``u_interp5.term[3].low[12]`` at a ratio of 797.5 against 400. The check is open.

Fill and the padding check
--------------------------

``filler_placement`` puts fill cells into the one-site gaps that the ``conb_1`` padding leaves, and
``check_placement`` with that padding then failed on two tie cells beside the diodes of ``net13153``
(``DPL-0033``). Fill cells carry no nitride poly cut, so they may abut a ``conb_1``: ``flow/fill.tcl`` now
checks the padding before fill and clears it for the fill cells. The stage placed 126,340 fill cells, and
both placement checks passed. Detailed routing and this stage are separate make stages, so that fill and
extraction restart from ``7_route_detailed.odb``; the stamp of the routing stage was rewritten for the split
script, whose commands up to that database are unchanged.

Extracted timing
----------------

OpenRCX with the kit's rules for each process corner (``max``, ``nom``, ``min``), 111,217 nets, 191 s for the
whole stage. Slack in the functional mode (``route_summary.txt``)::

    core_clk setup ss_100C_1v60  wns_ns  -0.168 tns_ns    -0.369 failing 4
    ctrl_clk setup ss_100C_1v60  wns_ns  -0.219 tns_ns    -0.219 failing 1
    fb_clk   setup ss_100C_1v60  wns_ns  11.289 tns_ns     0.000 failing 0
    core_clk hold  ff_n40C_1v95  wns_ns   0.015 tns_ns     0.000 failing 0
    ctrl_clk hold  ff_n40C_1v95  wns_ns  -0.069 tns_ns    -0.191 failing 6
    fb_clk   hold  ff_n40C_1v95  wns_ns   0.052 tns_ns     0.000 failing 0

With its own extraction, sign-off reads -0.250 ns as the worst functional setup slack at ss_100C_1v60 (an
input path from ``s_axi_awaddr[13]``) and -0.069 ns as the worst hold at ff_n40C_1v95 (``signoff-01``). ``route_figures.txt`` counts 4 router violations, read from a DRC report that the dropped
antenna round had overwritten; the database itself has the 2 above.

Finishing
---------

``flow/finish.tcl`` wrote ``8_final.odb``, the DEF, both netlists and the GDS (116 MB, streamed with the kit's
layer map, every LEF cell matched in the GDS, no orphan cell) in 30 s. The picture is
``runs/layout_routed.png``.
