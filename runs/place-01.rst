place-01: first placement of the full netlist
=============================================

The first full netlist came from a flat synthesis with Kogge-Stone adders, Booth multipliers and a
delay-oriented ABC script. It had 127,789 cells and 783,856 um\ :sup:`2` of scan-inserted cell area, which
gave a die of 2,239.5 x 1,493.0 um. Timing-driven global placement took about 40 minutes, and the stage
then stopped where it should:

::

    Warning: There are 8 unclocked register/latch pins.
      u_adapt_engine.u_fb_snapshot.u_macro/clk1
    Warning: There is 1 unconstrained endpoint.
      u_fb_capture.u_fb_reset_core_sync.sync_stage1[0]$_DFF_PN0_/D
    Error: place.tcl, 106 place: check_setup is not clean

The tied port-1 clocks of the macros are reported, not failed, and the feedback reset gets an input delay of
0 ns beside its maximum delay, so its first synchronizer stage is constrained. The predistorter's multipliers
were then shared between the two cycles of a slot (review row 17), which took the next netlist to 103,748
cells.
