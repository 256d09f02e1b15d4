Design review
=============

The plan was reviewed against the requirements before design work began, and a second time by reading the
plan and the requirements alone. Each row gives the failing case, its severity, the fix now in the
specification and the run that shows it. Runs named ``test=...`` are runs of the top-level testbench
(``doc/verification.rst``); the others are flow runs recorded in ``runs/``.

First review
------------

==  ==========================================================  ========  ==========================================================  =========================
#   failing case                                                severity  fix                                                         covered by
==  ==========================================================  ========  ==========================================================  =========================
1   unity gain in every tap triples a steady input (+9.5 dB      blocking  tap 0 starts at unity and the other taps at zero            ``test=host`` (DAC from
    with three taps, saturation above 10,922)                                                                                         reset, table read-back)
2   sign-bit correlation of I with I and Q with Q is 0 at a      serious   feedback turned by the correction's quadrant, real and      ``test=phase90``,
    90 degree loop phase and -384 at 180 degrees                           imaginary counts, lag by the sum of magnitudes, LMS only    ``test=phase180``,
                                                                           on a positive real count above the threshold               ``test=phase45``
3   ``fb_rst_n`` alone returns the write pointer to 0 while     serious   each reset synchronized into the other side, both          ``test=resets``
    the read pointer is not, so stale words are popped                     pointers held, a capture overlapping a reset fails
4   a stopped ``fb_clk`` leaves the engine busy for good         serious   capture time-out at 1,024 slots and a host abort            ``test=fbstop``
5   rounding to the nearest entry at index 511 wraps to entry    serious   the nearest entry saturates at 511                          ``test=fullscale``
    0 and writes the largest error into the small-signal gain
6   bypass ends while reads of uninitialized entries are in      minor     the bypass bit is taken at E3 and travels with the sample   ``test=host``; gate-level
    flight                                                                                                                            runs from an all-ones start
7   halfband stage 1 needs 48 products in a 40-cycle frame       serious   pre-adders, 24 cycles of stage 1 and 18 of stage 2 in the   ``test=workload``
                                                                           frame's slot table                                          (``cycles_per_ensemble_sample``)
8   48% cannot hold two rows of four unturned macros for the     blocking  arrangement chosen from the first synthesis in the plan's   trial placement, ``runs/``
    estimated cell area                                                    order; a turned macro only after a routed pin-access trial
9   about 235 register signals cannot cross the north row        serious   the register file sits in the channel; only the AXI bus    global route, ``runs/``
    through a 20 um gap                                                    crosses, over one widened gap
10  port-1 tie-off pins lie on three sides of each macro         minor     tie cells beside each pin                                   placement, ``runs/``
11  the cell estimate leaves out tree, repair and tie cells      minor     count placed cells after a trial placement                  trial placement, ``runs/``
==  ==========================================================  ========  ==========================================================  =========================

Second review
-------------

==  ==========================================================  ========  ==========================================================  =========================
#   failing case                                                severity  fix                                                         covered by
==  ==========================================================  ========  ==========================================================  =========================
12  the imaginary count as first written (I with Q plus Q with  serious   I(d) is a(r_I, f_Q) minus a(r_Q, f_I), the imaginary part   ``test=phase90``,
    I) cancels at every loop phase, so a +90 degree loop gives             of the conjugate product                                    ``test=phase45`` (270)
    a count of 0 and the search picks a noise lag
13  skew between the ``core_clk`` and ``ctrl_clk`` ports is      serious   the ports may differ by at most 0.15 ns either way, added   ``make signoff`` timing
    neither budgeted nor visible at chip level, so a 0.4 ns                to the uncertainty of every path between the two clocks,   in both modes and at
    late ``ctrl_clk`` fails core-to-control hold by 0.35 ns                and a chip requirement in the integration notes             both corners
14  in automatic mode the table writes follow the asynchronous   serious   automatic mode starts the adaptation at slot c0 + 1024      ``test=auto``
    end of capture, so they can move by a slot
15  ``fb_rst_n`` alone can clear the read side between edges or  serious   the core side clears synchronously, and the write pointer   ``test=resets``
    let a stale word through before the clear arrives                      takes one stage more than the reset, so the clear is first
16  an abort during LMS cannot leave the tables untouched        serious   an abort during LMS completes the steps already read,       ``test=abort``
                                                                           starts no other and raises ``TABLES_CHANGED``
==  ==========================================================  ========  ==========================================================  =========================
