Design review
=============

The plan was reviewed against the requirements before design work began, and a second time by reading the
plan and the requirements alone. Each row gives the failing case, its severity, the fix now in the
specification, the run that covers it as the design stands now, and whether CI runs that cover. Row 17 is a
later change of the architecture, reviewed in the same way.

Runs named ``test=NAME`` are runs of the top-level testbench (``verification.rst``). The twelve of
``design.json`` are played by the bench check. The runs of the extra bench in ``signoff/maroon_dpd.toml``
(``axi``, ``fbppm``, ``fbcoarse``, ``resetaxi``, ``resetboth``, ``fifoearly``, ``fifolate``, a second
``resets``, ``underflow``, ``status``, ``fbword`` and ``strobes``) are played only by the coverage and mutant checks, which fail when any run fails. The other runs
are flow runs recorded in ``runs/``.

CI runs ``make ci``, whose steps are the model tests, the bench, coverage and mutants, ``reset-x``,
``latency``, placement, the early sign-off run on the placed database, ``check-floorplan`` and
``check-no-512``. The flow after placement, the whole sign-off run (timing, gate-level simulation, size,
goals, IR drop) and the own checks on the finished layout (``scan-sim``, ``check-utilization``,
``check-clocks``) run only in ``make signoff``, outside CI. Where a row's cover is weaker than its claim, the
row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 25 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - in CI
   * - 1
     - Unity gain in every tap triples a steady input (+9.5 dB with three taps, saturation above 10,922).
     - blocking
     - Tap 0 starts at unity and the other taps at zero.
     - ``test=host`` reads back unity in tap 0 and zero in taps 1 and 2 after the initialization. Every run
       compares the DAC output with the model.
     - yes
   * - 2
     - Sign-bit correlation of I with I and Q with Q is 0 at a 90 degree loop phase and -384 at 180 degrees.
     - serious
     - The feedback is turned by the correction's quadrant, real and imaginary counts are formed, the lag is chosen by the sum of their magnitudes, and LMS runs only on a positive real count above the threshold.
     - ``test=phase90``, ``test=phase180`` and ``test=phase45``. Each adapts first without the right
       correction (``NO_LOCK`` at 90 and 180 degrees) and then with it, and reads ``CORR_LAG`` and
       ``CORR_COUNTS`` after each search.
     - yes
   * - 3
     - ``fb_rst_n`` alone returns the write pointer to 0 while the read pointer is not, so stale words are popped.
     - serious
     - Each reset is synchronized into the other side, both pointers are held, and a capture overlapping a reset fails.
     - ``test=fifoearly`` and ``test=fifolate`` (extra bench) start ``fb_rst_n`` alone in each of the eight
       cycles after an ``fb_clk`` edge and read the snapshot back. With the read pointer left uncleared by
       the feedback reset they fail, and so does ``test=fbppm``. ``test=resets`` shows ``FB_RESET`` for a
       capture overlapping ``fb_rst_n``, but it passes with that fault, so it does not cover the stale words.
     - ``fifoearly``, ``fifolate`` and ``fbppm`` through coverage and mutants only, ``resets`` in the bench
   * - 4
     - A stopped ``fb_clk`` leaves the engine busy for good.
     - serious
     - Capture time-out at 1,024 slots and a host abort.
     - ``test=fbstop`` stops ``fb_clk`` in a capture, which ends with ``TIMEOUT`` at slot c0 + 1024, and
       captures again once the clock is back. ``test=abort`` aborts a capture with ``fb_clk`` running. No run
       aborts a capture while ``fb_clk`` is stopped, since the abort of ``fbstop`` comes after the time-out.
     - yes
   * - 5
     - Rounding to the nearest entry at index 511 wraps to entry 0 and writes the largest error into the small-signal gain.
     - serious
     - The nearest entry saturates at 511.
     - ``test=fullscale`` updates entry 511 of every tap and reads entry 0 back unchanged.
     - yes
   * - 6
     - Bypass ends while reads of uninitialized entries are in flight.
     - minor
     - The bypass bit is taken at E3 and travels with the sample.
     - ``test=host`` compares the DAC output through the initialization. Gate-level runs from an all-ones
       start, with the macros filled with ones, passed in ``signoff-09`` (24 of 24). A bypass that ends one
       sample early cannot be seen, because the tables then already hold the bypass gain (surviving mutant
       of ``ready_e3``).
     - ``host`` yes, gate-level runs no
   * - 7
     - Halfband stage 1 needs 48 products in a 40-cycle frame.
     - serious
     - Pre-adders, 24 cycles of stage 1 and 18 of stage 2 in the frame's slot table.
     - ``test=workload`` matches the model with every ensemble offering a sample in every cycle.
       ``cycles_per_ensemble_sample`` was 40.000 in ``signoff-09``, where the goals check judges it.
     - the run yes, the goal no
   * - 8
     - 48% cannot hold two rows of four unturned macros for the estimated cell area.
     - blocking
     - The arrangement is chosen from the first synthesis in the plan's order; a turned macro only after a routed pin-access trial. The measured area gives a die wide enough for unturned rows.
     - ``place-03`` placed the frozen netlist in unturned rows at 48.23%, so no turned macro and no
       pin-access trial were needed. ``check-floorplan`` holds utilization within half a point of 48%, the
       arrangement and the orientation of every macro on each placement, and ``check-utilization`` gave
       48.14% in ``signoff-09``.
     - ``check-floorplan`` yes, ``check-utilization`` no
   * - 9
     - About 235 register signals cannot cross the north row through a 20 um gap.
     - serious
     - The register file sits in the channel; only the AXI bus crosses, over one widened gap. The north band
       is dropped and the AXI gap has no rows, since the placer filled both with the register file. Since
       ``e3a5a4f`` the gap keeps a band of 12 rows under its pins for the port buffers, out of global
       placement.
     - ``route-01`` failed with 3,920 overflowing edges beside the AXI gap. ``groute-04`` and ``signoff-02``
       routed globally without overflow, both before the port band. With the port band and clock nets on the
       default rule, ``signoff-04`` and ``signoff-06`` routed globally without overflow (worst gcell 0.99 of
       capacity) and in detail with no violation; ``signoff-09`` took the route of ``signoff-06`` as built,
       and its ECO routes ended with no violation.
     - no
   * - 10
     - Port-1 tie-off pins lie on three sides of each macro.
     - minor
     - Tie cells beside each pin.
     - Open, and no check measures the distance from a tie to its pin. In ``groute-05`` and ``route-02``
       the ``clk1`` tie of tap 0 bank 0 stood in the channel about 450 um from its pin beside the row-less
       AXI gap, and the antenna diodes of that net landed 430 um from the nearest row. In the ``band2``
       placement, with the port band, the tap 0 ties stand within 50 um of their pins. The ``clk1`` and
       ``csb1`` ties of both tap 2 macros stand about 400 um from their pins there. Those pins lie at the east
       end of the macros, where the halo reaches the core edge and leaves no row (a query of that run's
       ``5_place.odb``).
     - no
   * - 11
     - The cell estimate leaves out tree, repair and tie cells.
     - minor
     - Placed cells are counted after a trial placement.
     - ``place-01`` counted 127,789 cells after scan replacement and ``place-03`` 128,414 placed cells, and
       the specification now plans 105,000 cells. The size check passed in ``signoff-09``.
     - placement counts them, the size check is not in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 25 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - in CI
   * - 12
     - The imaginary count as first written (I with Q plus Q with I) cancels at every loop phase, so a +90 degree loop gives a count of 0 and the search picks a noise lag.
     - serious
     - I(d) is a(r_I, f_Q) minus a(r_Q, f_I), the imaginary part of the conjugate product.
     - ``test=phase90`` and ``test=phase45`` (270 degrees). Both read ``CORR_LAG`` and ``CORR_COUNTS`` after
       each search, so a wrong lag or count fails.
     - yes
   * - 13
     - Skew between the ``core_clk`` and ``ctrl_clk`` ports is neither budgeted nor visible at chip level, so a 0.4 ns late ``ctrl_clk`` fails core-to-control hold by 0.35 ns.
     - serious
     - The ports may differ by at most 0.15 ns either way. The skew is added to the uncertainty of every path between the two clocks and is a chip requirement in the integration notes.
     - Setup and hold in both modes at every corner in ``signoff-09`` (commit ``d2b1c1e``), with 0.52 ns
       setup and 0.20 ns hold uncertainty between the two clocks: every path meets both (setup +0.107 ns,
       hold +0.076 ns), with the routed ``ctrl_clk`` tree 0.419 ns after ``core_clk``'s mean at ss. The
       constraints have not changed since ``signoff-02``. The integration notes state the requirement.
     - no. The early run holds the SDC to the specification's uncertainty, which the skew term exceeds, so
       it would pass without that term.
   * - 14
     - In automatic mode the table writes follow the asynchronous end of capture, so they can move by a slot.
     - serious
     - Automatic mode starts the adaptation at slot c0 + 1024.
     - ``test=auto`` chains a capture into an adaptation at slot c0 + 1024, with the DAC output compared
       cycle by cycle and the written entries read back.
     - yes
   * - 15
     - ``fb_rst_n`` alone can clear the read side between edges, or let a stale word through before the clear arrives.
     - serious
     - The core side clears synchronously, and the write pointer takes one stage more than the reset, so the clear is first.
       No reset clears the FIFO words, so a word popped before the core side sees ``fb_rst_n`` is one written
       before the fall.
     - ``test=fifoearly`` and ``test=fifolate`` (extra bench) start ``fb_rst_n`` alone, ``rst_n`` alone and
       both from each of the eight cycles after an ``fb_clk`` edge, which covers the input register, the FIFO
       write, the three pointer stages and the pop, and ``test=fbppm`` moves ``fb_clk`` through every phase.
       ``test=fbword`` drops ``fb_rst_n`` just before and just after the pop of a capture's last feedback word
       and reads that word back. ``test=resets`` passes with the read pointer left uncleared by the feedback
       reset, so it does not cover this case.
     - through coverage and mutants only
   * - 16
     - An abort during LMS cannot leave the tables untouched.
     - serious
     - An abort during LMS completes the steps already read, starts no other and raises ``TABLES_CHANGED``.
     - ``test=abort`` aborts during LMS, expects ``ABORTED`` with ``TABLES_CHANGED`` and reads the touched
       entries back.
     - yes
   * - 17
     - The predistorter's multipliers are idle in half of every slot, which costs about 9,000 cells.
     - minor
     - Each multiplier serves the I and Q halves in turn. Latency and results are unchanged.
     - Every bench run compares the DAC output with the model cycle for cycle, and ``make latency`` measures
       12 cycles against the limit of 14.
     - yes

Release 1.1
-----------

The DAC mute (interface, DAC mute) was reviewed in the same way before its RTL was written. Its cases are in
``host``, ``abort``, ``auto`` and ``resets``. Rows 22 and 23 concern the ECO on the 1.0.1 database, which
release 1.1 no longer uses, since it is laid out anew from its RTL (doc/eco_mute.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 25 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - in CI
   * - 18
     - A mute that takes effect inside a DAC sample changes a held sample between its two cycles, and the
       sample phase against ``ctrl_clk`` depends on the core reset release.
     - serious
     - The first muted or unmuted sample is the first that starts at or after ``core_clk`` edge h + 2.
     - ``test=resets`` mutes with ``rst_n`` released in each of the two ``core_clk`` cycles of a ``ctrl_clk``
       cycle, and every run compares ``dac_i`` and ``dac_q`` with the model in every cycle. Three planted
       timing faults fail (``verification.rst``, DAC mute).
     - yes
   * - 19
     - The tables adapt from the output of a muted amplifier.
     - blocking
     - ``MUTE`` rising ends a running command as ``ABORT`` does, and ``CAPTURE`` or ``ADAPT`` written while
       muted answers SLVERR and has no effect.
     - ``test=abort`` mutes in the capture, the correlation and LMS, ``test=auto`` in the wait of automatic
       mode, and ``test=host`` writes both commands while muted, each reading the events, results and touched
       table entries back.
     - yes
   * - 20
     - After the unmute the output resumes late or from a stale delay line.
     - serious
     - The forward path, the table reads and the predistorter keep running while muted, so the output resumes
       with the latency of 1.0.
     - Every run with a mute compares the output after the unmute cycle for cycle, and ``make latency``
       measures the predistorter's latency.
     - yes
   * - 21
     - A mute survives ``rst_n``, or a write with ``wstrb[0]`` low sets it.
     - serious
     - ``MUTE`` resets to 0 with ``CONTROL``, and is written under the strobe rules of the other bits.
     - ``test=resets`` releases ``rst_n`` while muted and reads ``CONTROL`` as 0, and ``test=host`` writes
       ``MUTE`` with ``wstrb[0]`` low.
     - yes
   * - 22
     - The ECO copies the new synthesis's cones of the changed registers, which synthesis restructured
       around the abort and mute terms, so the patch is large, lands in the strip under the north macros and
       does not route incrementally.
     - blocking (for the ECO)
     - Release 1.1 is laid out from its RTL. For the ECO, which stays outside the build: each changed pin chooses between its released next state, taken from the start database, and the
       cofactor of its new cone with its split net high (``eco-mute-split``, doc/eco_mute.rst); the new cells
       start by their flops and take free sites (runs/eco-mute-03.rst).
     - The sign-off command's equiv (patched database against the new synthesis) and rtl checks, which
       passed on the split patch; the frozen check of the ECO's configuration on the final database (not
       run yet on this patch).
     - no
   * - 23
     - The ECO's incremental global route allows congestion, so nets in the strip under the north macros are
       sent over an SRAM on met1 and met2 and the detailed route cannot clear them; and every detailed route
       there takes an hour or more, so the ECO from an empty folder does not fit in one run of the release.
     - blocking (for the ECO)
     - Release 1.1 is laid out from its RTL. For the ECO: nets left in violation get new global routes with congestion not allowed, and each mending route
       stops after 30 passes, in rounds (``eco-mute-reroute``, ``eco2_reroute``; doc/eco_mute.rst). The
       patch's own nets are repaired before its route (``eco-mute-repair``), so that the first timing round
       changes fewer cells (runs/eco-mute-04.rst; judged at global route only).
     - The router's count after the mending (2 violations after 30 passes on the patch, no short with an SRAM);
       the stage times of the ECO's stages in the release run (not run yet).
     - no
