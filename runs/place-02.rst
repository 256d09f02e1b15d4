place-02: placement of the flow's netlist
=========================================

Synthesis gave 103,748 cells (7,239 flops, five clock gates) and 674,434 um\ :sup:`2` after scan
replacement. The outline at 48% is 2,160.0 x 1,440.0 um, wide enough for the unturned rows of the plan's
first arrangement. Timing-driven placement, scan stitching, repair and detailed placement took 1,522 s on
8 threads; the database passes ``check_placement``, the supply, macro and ``check_setup`` tests, the
floorplan check and the early sign-off run (lock, placement, constrained, sdc and exceptions in both modes).

::

    core_clk wns_ns -1.146 tns_ns -88.909 failing_endpoints 254
    ctrl_clk wns_ns 4.250 tns_ns 0.000 failing_endpoints 0
    fb_clk wns_ns 10.051 tns_ns 0.000 failing_endpoints 0
    placed_cells 131464

The failing endpoints lie in four units:

===================  =========  ===========  ==================================================================
unit                 endpoints  worst (ns)   path
===================  =========  ===========  ==================================================================
``u_rotator``        22         -1.146       ``phase_b`` to ``input_sine[2]``, accumulator select and sine table
``u_adapt_engine``   50         -1.081       ``cmd_count[0]`` to ``term_low_qq[23]``, operand select into a
                                             multiplier half
``u_interp5``        162        -0.958       ``frame_cycle[3]`` to ``low[135]``, coefficient select into a
                                             multiplier half
``u_predistorter``   20         -0.655       to ``step_high_e6[16]``, the shared f times d multiplier
===================  =========  ===========  ==================================================================

Each starts with 1 to 1.5 ns of placement buffers from a time-base register that the flat synthesis shares
across the die, and then puts a select and a multiplier half in one cycle. The fix is in the RTL: each
unit decodes its selects one cycle early into registers of its own and registers the operands before the
multiplier, keeping the behaviour at the ports.
