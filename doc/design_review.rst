Design review
=============

The plan was reviewed against the requirements before design work began, and a second time by reading the
plan and the requirements alone. Each row gives the failing case, its severity, the fix now in the
specification and the run that shows it. Runs named ``test=...`` are runs of the top-level testbench
(``verification.rst``); the others are flow runs recorded in ``runs/``. Row 17 is a later change of the
architecture, reviewed in the same way.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Unity gain in every tap triples a steady input (+9.5 dB with three taps, saturation above 10,922).
     - blocking
     - Tap 0 starts at unity and the other taps at zero.
     - ``test=host`` (DAC from reset, table read-back)
   * - 2
     - Sign-bit correlation of I with I and Q with Q is 0 at a 90 degree loop phase and -384 at 180 degrees.
     - serious
     - The feedback is turned by the correction's quadrant, real and imaginary counts are formed, the lag is chosen by the sum of their magnitudes, and LMS runs only on a positive real count above the threshold.
     - ``test=phase90``, ``test=phase180``, ``test=phase45``
   * - 3
     - ``fb_rst_n`` alone returns the write pointer to 0 while the read pointer is not, so stale words are popped.
     - serious
     - Each reset is synchronized into the other side, both pointers are held, and a capture overlapping a reset fails.
     - ``test=resets``
   * - 4
     - A stopped ``fb_clk`` leaves the engine busy for good.
     - serious
     - Capture time-out at 1,024 slots and a host abort.
     - ``test=fbstop``
   * - 5
     - Rounding to the nearest entry at index 511 wraps to entry 0 and writes the largest error into the small-signal gain.
     - serious
     - The nearest entry saturates at 511.
     - ``test=fullscale``
   * - 6
     - Bypass ends while reads of uninitialized entries are in flight.
     - minor
     - The bypass bit is taken at E3 and travels with the sample.
     - ``test=host``; gate-level runs from an all-ones start
   * - 7
     - Halfband stage 1 needs 48 products in a 40-cycle frame.
     - serious
     - Pre-adders, 24 cycles of stage 1 and 18 of stage 2 in the frame's slot table.
     - ``test=workload`` (``cycles_per_ensemble_sample`` 40)
   * - 8
     - 48% cannot hold two rows of four unturned macros for the estimated cell area.
     - blocking
     - The arrangement is chosen from the first synthesis in the plan's order; a turned macro only after a routed pin-access trial. The measured area gives a die wide enough for unturned rows.
     - trial placement, ``runs/``
   * - 9
     - About 235 register signals cannot cross the north row through a 20 um gap.
     - serious
     - The register file sits in the channel; only the AXI bus crosses, over one widened gap. The north band
       is dropped and the AXI gap has no rows, since the placer filled both with the register file.
     - global route ``route-01``: failed, 3,920 overflowing edges beside the AXI gap. Global route on
       ``place-04`` (``groute-04``): no overflow on any layer
   * - 10
     - Port-1 tie-off pins lie on three sides of each macro.
     - minor
     - Tie cells beside each pin.
     - placement, ``runs/``. Open: in ``groute-05`` the ``clk1`` tie of tap 0 bank 0 stands in the
       channel, 430 um from its pin at the top of the macro beside the row-less AXI gap, and the antenna
       diodes for that pin cannot be placed beside it
   * - 11
     - The cell estimate leaves out tree, repair and tie cells.
     - minor
     - Placed cells are counted after a trial placement.
     - trial placement, ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - The imaginary count as first written (I with Q plus Q with I) cancels at every loop phase, so a +90 degree loop gives a count of 0 and the search picks a noise lag.
     - serious
     - I(d) is a(r_I, f_Q) minus a(r_Q, f_I), the imaginary part of the conjugate product.
     - ``test=phase90``, ``test=phase45`` (270 degrees)
   * - 13
     - Skew between the ``core_clk`` and ``ctrl_clk`` ports is neither budgeted nor visible at chip level, so a 0.4 ns late ``ctrl_clk`` fails core-to-control hold by 0.35 ns.
     - serious
     - The ports may differ by at most 0.15 ns either way. The skew is added to the uncertainty of every path between the two clocks and is a chip requirement in the integration notes.
     - timing in both modes and at both corners
   * - 14
     - In automatic mode the table writes follow the asynchronous end of capture, so they can move by a slot.
     - serious
     - Automatic mode starts the adaptation at slot c0 + 1024.
     - ``test=auto``
   * - 15
     - ``fb_rst_n`` alone can clear the read side between edges, or let a stale word through before the clear arrives.
     - serious
     - The core side clears synchronously, and the write pointer takes one stage more than the reset, so the clear is first.
     - ``test=resets``
   * - 16
     - An abort during LMS cannot leave the tables untouched.
     - serious
     - An abort during LMS completes the steps already read, starts no other and raises ``TABLES_CHANGED``.
     - ``test=abort``
   * - 17
     - The predistorter's multipliers are idle in half of every slot, which costs about 9,000 cells.
     - minor
     - Each multiplier serves the I and Q halves in turn. Latency and results are unchanged.
     - all bench runs
