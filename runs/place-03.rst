place-03: placement after the RTL timing changes
================================================

The rotator, the interpolator by five, the LMS and the predistorter now decode their selects a cycle early into
registers of their own and feed every multiplier from registers (commit ``9b4758e``). Synthesis gave 105,332 cells
and 699,104 um\ :sup:`2` after scan replacement (7,510 scan flops), so the outline at 48% grew to
2,178.0 x 1,452.0 um (48.23%). The arrangement stays the unturned rows. The stage took 1,642 s on 8 threads.

::

    core_clk wns_ns 0.283 tns_ns 0.000 failing_endpoints 0
    ctrl_clk wns_ns 4.877 tns_ns 0.000 failing_endpoints 0
    fb_clk wns_ns 13.131 tns_ns 0.000 failing_endpoints 0
    placed_cells 128414

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-02``
     - ``place-03``
   * - core_clk WNS at ss_100C_1v60 (ns)
     - -1.146
     - +0.283
   * - core_clk TNS (ns)
     - -88.9
     - 0
   * - failing endpoints
     - 254
     - 0
   * - hold at ff_n40C_1v95 (ns)
     - +0.068
     - +0.275
   * - placed cells
     - 131,464
     - 128,414
   * - die (um)
     - 2,160.0 x 1,440.0
     - 2,178.0 x 1,452.0

The worst core_clk path now runs from the time-base ``phase_b`` into ``u_halfband_engine.pre1_i[11]``, the
halfband pre-adder, and the next from a registered interpolator coefficient into a multiplier half. The early
sign-off run on this database passes lock, placement, constrained, sdc and exceptions in both modes, and the
floorplan and 512x32 checks pass. The clock is ideal here: the tree, its skew between the macros' ``clk0`` and
the flops, and routing parasitics are not yet in these figures.
