place-04: no north band and no rows in the AXI gap
==================================================

Commit ``c77cca7`` (RTL and synthesis of ``9b4758e``), ``make place`` at 8 threads, 1,944 s for the placement
stage.

Diagnosis from ``place-03`` and ``route-01``
---------------------------------------------

Global routing in ``route-01`` overflowed on 4,990 edges, 3,920 of them around the AXI gap. The congestion
report named register file nets, for example::

    srcs: net:u_axi_regs.write_address\[6\] net:u_axi_regs.write_address\[9\] net:s_axi_rvalid
          net:clknet_3_5__leaf_ctrl_clk_regs ...
    comment: capacity:12 usage:15 overflow:3
    bbox = (1255.8000, 1435.2000) - (1262.7000, 1442.1000)

A count of the ``place-03`` cells by area found 1,884 cells in the 30 um north band and 2,001 in the AXI gap,
among them every named ``u_axi_regs`` cell. The placer had drawn the register file toward the AXI pins, and
its fields then crossed the north row through the gap to reach the datapath in the channel (design review
row 9).

First try
---------

A hard placement blockage over the gap and no north band. Detailed placement then failed::

    [INFO DPL-0034] Detailed placement failed on the following 93 instances:
    [INFO DPL-0035]  s_axi_arready$_DFF_PN0_
    [INFO DPL-0035]  u_axi_regs.write_memory$_DFFE_PN0P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

The global placer ignores the hard blockage and put the AXI port registers and repair buffers at the top of the
gap, beyond the legalizer's default reach of 500 sites and 100 rows. Three tie cells of the port-1 pins of
tap 0 bank 0, which face the gap, failed as well.

Fix
---

The floorplan removes the rows of the AXI gap, so the global placer sees no sites there, and the legalizer
may move a cell up to 500 um, which the three tie cells need. The north row stands one halo from the core edge
and the AXI pins stand over the gap between its halos. Placement now also releases the test inputs from case
analysis for its electrical repair, which the clock-tree stage used to do.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-03``
     - ``place-04``
   * - cells in the north band and the AXI gap
     - 3,885
     - 0
   * - core_clk WNS, TNS at ss_100C_1v60 (ns, ideal clocks)
     - +0.283, 0
     - +0.426, 0
   * - ctrl_clk WNS (ns)
     - +4.877
     - +4.574
   * - fb_clk WNS (ns)
     - +13.131
     - +12.915
   * - hold WNS at ff_n40C_1v95 (ns)
     - +0.275
     - +0.237
   * - placed cells
     - 128,414
     - 128,359
   * - cell area (um2)
     - 761,074
     - 767,883
   * - channel (um)
     - 423.8 to 1,006.8
     - 423.8 to 1,026.8
   * - utilization (requirements' definition)
     - 48.23%
     - 48.23%

``make check-floorplan`` and ``make check-no-512`` pass on this placement.
