full-01: make signoff from a clean checkout
===========================================

A fresh clone of the repository, with an empty ``build/``, at ``b50876b``; ``make signoff SIGNOFF_ARGS=--record``
with the Makefile's thread counts (8 for placement, 14 for the later stages, 12 for the sign-off command).
The run stopped twice in the global-route stage. Each fix was committed, pulled into the clone and
``make signoff`` started again there; the content stamps then rebuilt each stage whose inputs had changed, and
nothing else. Every stage of the final database therefore comes from the committed files of the commit
named beside it, built in that clone.

==================  ===========  ==================================================================
stage               commit       note
==================  ===========  ==================================================================
synthesis to pdn    ``b50876b``  1_synth 110 s, 2_scan 8 s, 3_floorplan 3 s, 4_pdn 6 s
placement           ``b50876b``  1,642 s
clock trees         ``2b86a85``  6_cts 338 s, 6_cts_shift 55 s (rebuilt once the shift SDC changed)
global route        ``cf50ef5``  stopped after 128 minutes in the incremental route after the diodes
detailed routing    not reached
fill to sign-off    not reached
==================  ===========  ==================================================================

Changes since ``route-02``
--------------------------

* Port buffers (``flow/place.tcl``): ``buffer_ports`` after the scan chains, 165 input and 80 output buffers
  (``sky130_fd_sc_hd__buf_4``); 106 buffers of north pins start in the top channel row, at 1,023.6 um.
* Clock wires buffered every 300 um instead of 200 um, and the ``ctrl_clk`` delay chain grown again after each
  legalization (``flow/cts.tcl``).
* Hold repair in shift (``flow/cts_shift.tcl``), and both resets held released in the shift SDC.

Placement
---------

128,584 cells, 769,455.5 um2 of cell area (``place-04``: 128,359 and 767,883). Ideal clocks at ss_100C_1v60:
``core_clk`` WNS +0.426 ns, ``ctrl_clk`` +4.100 ns, ``fb_clk`` +12.972 ns; no failing endpoint. The global
placement is that of ``place-04``: the port buffers come after it.

The early sign-off run on this database (``signoff run --early``) failed ``exceptions``::

    fail paths: 2 of 19 exceptions match no path in any mode: set_max_delay at
    constraints/maroon_dpd_shift.sdc:86, set_false_path at constraints/maroon_dpd_shift.sdc:87

With both resets held in shift, no path runs from ``core_clk`` into ``fb_clk`` in that mode, so ``2b86a85``
drops the two lines. The early run then passes (lock, placement, constrained, sdc, exceptions).

Clock trees
-----------

The clock wires got 51 buffers on 28 nets (``place-04`` with 200 um: 142 on 62). The ``ctrl_clk`` chain, from
``reports/cts_balance.txt``::

    core_clk mean arrival 4.689 ns at ss_100C_1v60 before the chain
    pass 1, delay cell 1: ctrl_clk mean arrival 3.734 ns, step 1.426 ns
    ...
    pass 1, delay cell 7: ctrl_clk mean arrival 4.649 ns, step 0.152 ns
    pass 1, legalized: core_clk 4.693 ns, ctrl_clk 4.232 ns
    pass 2, delay cell 8: ctrl_clk mean arrival 4.410 ns, step 0.178 ns
    ...
    pass 2, legalized: core_clk 4.693 ns, ctrl_clk 4.956 ns

Legalization moves the chain's arrival by -0.42 ns in the first pass and +0.24 ns in the second, so the chain
ends 0.26 ns late, as in ``cts-04``. Functional repair (placement parasitics): 2 cells resized for setup and
195 hold buffers; ``core_clk`` setup WNS +0.105 ns at ss, hold WNS +0.036 ns at ff. The shift step found 5
endpoints below zero (-0.335 ns at ss, -0.189 ns at ff), put 98 hold buffers, and left +0.284 ns and
+0.077 ns.

Global route
------------

The first start (``b50876b``) routed with no overflow after 21 extra iterations, and the repair that followed
on global-route parasitics stopped in its first iteration::

    [ERROR GRT-0183] Net clknet_0_u_axi_regs.config_clk: heap underflow during 3D maze routing.

The second (``29ef6ca``) repaired on placement parasitics between ``global_route -start_incremental`` and
``-end_incremental``; the legalization between them crashed the router::

    Segmentation fault      openroad -exit -no_init -threads 14 flow/global_route.tcl
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     ...
     6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The shift SDC had changed under that make run (``2b86a85`` was pulled while it ran), so the next step's make
rebuilt the clock trees with it before it reached the same crash; the run was then stopped. From ``cf50ef5``
the stage repaired nothing, and the run went on from there. The repair on global-route parasitics came back
after ``spread-01`` (below), where it ran without fault.

From ``cf50ef5`` global routing again ends with no overflow after 21 extra iterations (4,967,937 um of wire,
111,130 nets; met1 60.4%, met2 52.6%, met3 43.2%, met4 28.0% of the derated resources). The antenna round
then reads::

    [INFO GRT-0012] Found 1128 antenna violations.
    [INFO GRT-0302] Inserted 125 jumpers for 121 nets.
    [INFO GRT-0012] Found 1020 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 4548 diodes.
    [INFO GRT-0009] rerouting 3763 nets.

and the incremental global route of those nets gives up the non-default rule of 20 clock nets, all of the
``ctrl_clk`` tree and the AXI register file's gated clocks (``GRT-0273 Disabled NDR (to reduce congestion)``),
where ``groute-05`` gave it up for one. These nets meet at the mouth of the AXI gap, where the 106 buffers of
the north pins and the ``ctrl_clk`` delay chain now stand in the top channel rows, 76 um wide. After 99 minutes on about two cores that route had not ended,
and the run was stopped.

Detailed routing, fill, GDS and sign-off were not reached.

spread-01: port buffers before global placement
-----------------------------------------------

Beside the stopped route, the same flow ran from the ``full-01`` power grid with one change: ``buffer_ports``
before global placement, so that the placer spreads the buffers, and a buffer after stitching for each
``scan_in`` (``place.tcl`` at 8 threads, the later stages at 6). The north pins' buffers then spread over
x = 50 to 1,119 um, 19 of them into the top rows of the next gap west, against 1,037 to 1,133 um in the top
four channel rows in ``full-01``.

==========================================  ===================  ===================
figure                                      ``full-01``          ``spread-01``
==========================================  ===================  ===================
placed cells                                128,584              128,432
``core_clk`` WNS placed, ideal clocks (ns)  +0.426               +0.861
``core_clk`` setup WNS after the tree (ns)  +0.105               +0.118
shift hold at ss, ff after repair (ns)      +0.284, +0.077       +0.477, +0.083
global route extra iterations, overflow     21, 0                22, 0
antenna violations, jumpers, diodes         1,128, 125, 4,548    1,019, 122, 3,859
nets rerouted after the diodes              3,763                3,255
time of that incremental route              over 99 min          2 min
nets still over a ratio at global route     not reached          197
==========================================  ===================  ===================

With no repair at global route, ``spread-01`` reads ``core_clk`` setup WNS -1.414 ns, TNS -74.382 ns on 172
endpoints at ss_100C_1v60 on global-route parasitics after the diodes (hold +0.100 ns at ff). A repair on
the routed database is therefore needed before sign-off can pass setup (compare ``groute-04``: -1.204 ns
before its repair, +0.001 after).

The global-route stage with that repair (as in ``route-02``) then ran on the ``spread-01`` tree in 12 minutes at
6 threads with no fault: ``repair_design`` resized 207 cells and put 105 buffers, ``repair_timing`` repaired
155 setup endpoints (88 cells resized, 7 buffers put, 2 removed) to +0.001 ns, and found no hold violation.
After the antenna round (1,018 violations, 122 jumpers; 210 nets left over a ratio) ``core_clk`` setup at
ss_100C_1v60 reads -0.099 ns, TNS -0.158 ns on 5 endpoints, and hold +0.083 ns at ff_n40C_1v95.

``flow/place.tcl`` takes the ``spread-01`` order from ``c5b3b73``. On that commit, placement at 8 threads from the ``full-01`` grid gives the ``spread-01`` figures again (+0.861 ns, 128,432 cells), ``flow/check_floorplan.tcl`` passes, and the early sign-off run passes lock, placement, constrained, sdc and exceptions. The clock-tree and global-route stages of
``c5b3b73`` then ran on that placement (10 threads, about 20 minutes) without fault and gave the same figures:
shift hold +0.477 ns at ss and +0.083 ns at ff after the shift repair, and after the antenna round
``core_clk`` setup -0.099 ns (TNS -0.158 ns, 5 endpoints) at ss, hold +0.083 ns at ff, 210 nets over an
antenna ratio.
