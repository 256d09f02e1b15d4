synth-trials: area-oriented synthesis
=====================================

The delay-oriented synthesis gives about 100,000 cells where a plain area mapping gives about 62,000, so
three area-oriented variants were placed in scratch copies (non-timing-driven global placement, repair of
slew and capacitance, 4 threads) to see whether the smaller netlist could meet the clock.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - scan cell area (um2)
     - core_clk WNS (ns)
     - cause of the worst path
   * - flat, ``abc -D 11000``
     - 61,705
     - 574,878
     - -8.86
     - ripple-carry sums in ``u_interp5`` and the LMS
   * - flat, Kogge-Stone map, ``abc -D 11000``
     - 63,940
     - 584,054
     - -12.11
     - one merged phase register drives operand muxes across the die through ABC's buffer chains
   * - by module, Kogge-Stone map, ``abc -D 11000``
     - 63,237
     - 591,586
     - -10.82
     - ``u_timebase.phase_b`` through a chain of 13 ``buf_4`` cells (fanout 10 each) into ``u_interp5``

A fourth variant removed the synthesis buffers before placement; its repair of slew and capacitance ran
for over 40 minutes on 60,628 nets without finishing and was stopped. We keep the flow's delay-oriented
synthesis. The finding that operand selects of the multipliers come from far-away, heavily loaded registers
went into the RTL changes after ``place-02``.
