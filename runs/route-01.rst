route-01: clock trees and a first global route
===============================================

The clock-tree stage ran on the ``place-03`` database (4 threads, 220 s). The tree builder put the macros and the
clock gates on their own branches, the ``ctrl_clk`` root was delayed by 13 ``clkbuf_2`` cells to the ``core_clk``
mean arrival, and setup and hold were repaired at ss_100C_1v60 and ff_n40C_1v95 (346 hold buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core_clk setup WNS (ns)
     - +0.069
     - +3.487
   * - core_clk hold WNS (ns)
     - +0.305
     - +0.022
   * - ctrl_clk hold WNS (ns)
     - +0.287
     - +0.043
   * - core_clk mean register arrival (ns)
     - 4.135
     - 1.673
   * - ctrl_clk mean register arrival (ns)
     - 4.329
     - 1.624
   * - register skew (ns)
     - 0.95
     - 0.41

Three problems showed up at this stage:

- 106 of 7,526 register clock pins are over the 150 ps clock slew that sign-off allows at the typical corner, the
  worst an SRAM ``clk0`` at 386 ps, on the leaves of the small gated trees of the correlator and the host path.
- The functional SDC holds ``scan_en``, ``test_mode`` and ``scan_in`` by case analysis, so placement never buffered
  them (188 ns of slew on ``scan_en``). The clock-tree stage repairs them now; it belongs in placement.
- The ``core_clk`` port wire had 1.40 ns of slew until a buffer was placed beside the port.

Global routing on met1 to met4 did not converge and was stopped after about an hour. A five-iteration run gave
4,990 overflowing edges (met1 1,829, met2 2,290, met3 427, met4 444), 3,920 of them over the two north-row table
macros beside the AXI gap (x 700 to 1,300 um, y 1,000 to 1,400 um). The north row blocks met1 to met4, so
everything between the AXI pins and the channel squeezes through the one 90 um gap. This is review row 9 failing:
the floorplan needs a wider AXI gap or a second one before detailed routing can start. Detailed routing,
antenna repair, fill, extraction and the GDS of the design have not run.

Checks of the netlist on this database
--------------------------------------

The clock-tree database of this trial carries the same synthesized netlist as every later run, so the
sign-off groups that judge the netlist ran on it with a copy of the sign-off configuration naming it as
``files.odb``, and the own scan simulation ran on its netlist.

============================================  =====================================================
check                                         result
============================================  =====================================================
``signoff --only structure``                  pass, with the two constant outputs and four unread
                                              inputs listed under ``[[allow]]``
``signoff --only crossings``                  pass, 7 of 7, with the five ``[[crossing]]`` entries
``signoff --only macros``                     pass, 7 of 7
``signoff --only equiv``                      pass, 6 of 6, 44 s
``signoff --only gatesim``                    pass, 22 of 22, 351 s
``signoff --only rtl``                        pass, 7 of 7; 1,243 of 23,711 points rest on random
                                              runs
``make scan-sim``                             pass, 8 chains, 7,510 flops, 138 s
============================================  =====================================================
