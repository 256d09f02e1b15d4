groute-05: antenna repair with diodes that legalize
===================================================

Commit ``73bd679`` with ``flow/antennas.tcl``, on the ``cts-04`` database, 14 threads, 756 s for the stage.

Global routing and the repair before the antennas are those of ``groute-04``: no overflow on met1 to met4
(usage 45.56%, 4,817,048 um of wire, 62 s), electrical repair of 204 slew and 5 capacitance misses (89
buffers, 162 cells resized), setup repair (145 cells resized, 10 buffers, 3 clones) and one hold buffer.

Cause of the ``groute-04`` stop
-------------------------------

The database written on the failure shows all eight diodes on one net, ``net13153``, the tie-low of ``clk1`` of
``u_predistorter.gen_tap[0].u_table_bank0.u_macro``. Its ``conb_1`` stands in the channel at (969.2, 1020.0) um,
and the pin at the top of the macro, beside the AXI gap, which has no rows. The second round of the repair put
the eight diodes at (1010.9, 1458.2) um, above the core, where the nearest row is 430 um away, beyond the
placer's default reach (500 sites across, 100 rows up or down). The first round had already put three diodes on
that net, at its driver.

Fix
---

``repair_antennas_legal`` (``flow/antennas.tcl``) catches the placement failure, moves each diode that stands
outside every row to the driver of its net, legalizes, and goes on; the moved diodes are listed in
``route_antennas_moved_global.rpt``. A diode serves every gate on the metal that joins it, so the check after the
repair judges whether the moved ones are enough. Seen once on the stopped database: the eight diodes of
``net13153`` were the only ones found outside the rows.

A first run with the fix and five rounds got past the failure (1,733 more diodes in the next round), but the
incremental global route after that round ran for 45 minutes on one thread without a line of output and was
stopped. The stage now runs one round at global route, and what is left goes to the repair after detailed
routing.

Result
------

One round, 1,118 violations found at a ratio margin of 30%, 143 jumpers on 138 nets and 4,195 diodes, no
placement failure, no diode moved. ``check_antennas`` on the global route then reports 198 nets, 144 of them
over a limit. Slack with global-route parasitics (``route_global_summary.txt``)::

    core_clk setup ss_100C_1v60  wns_ns  -0.183 tns_ns    -2.001 failing 26
    core_clk hold  ss_100C_1v60  wns_ns   0.320 tns_ns     0.000 failing 0
    ctrl_clk setup ss_100C_1v60  wns_ns  -0.397 tns_ns    -0.397 failing 1
    core_clk hold  ff_n40C_1v95  wns_ns   0.037 tns_ns     0.000 failing 0
    ctrl_clk hold  ff_n40C_1v95  wns_ns   0.011 tns_ns     0.000 failing 0

The diodes' capacitance took setup from +0.001 ns after the repair to -0.183 ns. Detailed routing starts from
this database; the misses go to the repair on the routed database.
