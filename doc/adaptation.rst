The engine (``dpd_adapt_engine``) owns the two snapshot macros and has phase B of every table macro. It runs
one command at a time. ``STATUS.BUSY`` is high from the command slot until the command ends, and during the
table initialization after reset.

Commands and their slot
~~~~~~~~~~~~~~~~~~~~~~~

A write of ``COMMAND`` completes its AXI handshake at a ``ctrl_clk`` edge h. The core side registers the
command at edge h+1, and the command takes effect at the first slot boundary at or after edge h+2. That slot is
the command slot, c0 for a capture, a0 for an adaptation and ca for an abort. A ``ctrl_clk`` edge is also a
``core_clk`` edge, so the command slot follows from h alone.

A ``CAPTURE`` or ``ADAPT`` is judged on ``BUSY``, ``INIT_DONE``, ``SNAPSHOT_VALID`` and ``MUTE`` as a register
read at its handshake edge h would return them, that is in cycle h-1.

Capture
~~~~~~~

* The reference snapshot takes ref[j] = x(c0 + j), j = 0 to 255, the combined samples loaded into E0 during
  slots c0 to c0+255.
* The feedback FIFO runs all the time and its words are dropped while no capture runs. The feedback snapshot
  takes fb[j], the j-th word popped at or after the end of cycle 2 c0. Words are sign-extended to 16 bits.
* Reference word j is written in the phase-B cycle of slot c0 + j, while E0 holds x(c0 + j). A feedback
  word is written in the cycle in which ``fb_pop_valid`` presents it.
* ``SNAPSHOT_VALID`` is cleared in the command slot, because the capture overwrites both snapshots.
  ``CONTROL.AUTO`` is taken in the command slot as well.
* The capture succeeds when both snapshots hold 256 words. At the end of the cycle in which the last word is
  written, ``SNAPSHOT_VALID`` is set, and the ``CAPTURE_DONE`` event is raised or, in automatic mode, the
  engine waits for slot c0 + 1024 and starts an adaptation there (a0 = c0 + 1024). Automatic mode starts at a
  fixed slot, so the table writes stay predictable although the feedback words cross an asynchronous
  boundary.
* The capture fails with ``TIMEOUT`` if both snapshots are not full at the start of slot c0 + 1024, and with
  ``FB_RESET`` if the feedback reset is seen in the core domain at any cycle from 2 c0 to the end of the
  capture. A failed capture clears ``SNAPSHOT_VALID``. In automatic mode the capture ends when both snapshots
  are full, so ``fb_rst_n`` in the wait has no effect.
* A last word written in cycle 2 c0 + 2047 still completes the capture. ``FB_RESET`` wins when the reset is
  seen in the cycle that would complete the capture or end it by time-out.

Feedback crossing
~~~~~~~~~~~~~~~~~

``dpd_fb_capture`` registers ``fb_i`` and ``fb_q`` at each ``fb_clk`` edge. At the next ``fb_clk`` edge the
registered word is written into an eight-word FIFO and the Gray write pointer advances. The pointer passes
through three ``core_clk`` registers (a two-stage synchronizer and one more stage). Let k1 be the first
``core_clk`` edge after the write. The pointer is in the third register from edge k1+2, and the word is popped at
edge k1+3. The core side pops at most one word a cycle.

The feedback reset reaches the read side through two ``core_clk`` registers (Resets) and clears it
synchronously at the end of the first cycle in which it is seen. The pointer takes one stage more, so the clear
always arrives no later than a write pointer that the reset has returned to zero, and no stale word is popped.
A word popped after ``fb_rst_n`` falls and before the read side sees it is a word written before the fall.
The core reset reaches the write side through the ``fb_clk`` reset synchronizer below, so both pointers are
held at zero while either reset is asserted.

On the ``fb_clk`` side both reset pins are combined ahead of one ``dpd_reset_sync``. Either reset therefore
clears the input registers and the write pointer at once, even with ``fb_clk`` stopped, and the release takes
two ``fb_clk`` edges. The first edge after the release loads the input registers, and the first word is
written at the edge after that. The FIFO is never full, because the core side pops one word a cycle and
``fb_clk`` is half the core rate.

Correlation
~~~~~~~~~~~

The correlation uses sign bits only, after the binary correlator with a peak threshold in the thesis on
bit-slice microprocessors for digital correlation (section 2.5). Let b(v) be the sign bit of v and
a(u, v) = +1 when the two bits are equal and -1 otherwise.

* The feedback is first turned by the quadrant q of the loop-gain correction C: q = 0 if
  \|C_I\| >= \|C_Q\| and C_I >= 0, q = 2 if \|C_I\| >= \|C_Q\| and C_I < 0, q = 1 if \|C_I\| < \|C_Q\| and C_Q > 0,
  and q = 3 otherwise. Turning by j^q is done on the sign bits: q = 1 gives (not b(Q), b(I)), q = 2 gives
  (not b(I), not b(Q)), q = 3 gives (b(Q), not b(I)).
* For each lag d = 0 to 63 and n = 0 to 191, with r = ref[n] and f the turned fb[n+d]:

    R(d) = sum of a(r_I, f_I) + a(r_Q, f_Q)

    I(d) = sum of a(r_I, f_Q) - a(r_Q, f_I)

  These are the real and imaginary parts of the sign-bit correlation of f with the conjugate of r. Both lie in
  -384 to +384. A feedback turned by +90 degrees gives I = +384 and R near 0, so no loop phase hides the peak.
* The lag d* maximizes \|R(d)\| + \|I(d)\|, the smallest d on a tie. ``CORR_LAG``, ``CORR_REAL`` and
  ``CORR_IMAG`` report d*, R(d*) and I(d*) after every adaptation command that reaches this step. They are
  loaded at the start of slot a0 + 8192, unless an abort takes effect at that slot or earlier.
* ``LOOP_GAIN``, ``MU_SHIFT`` and ``THRESHOLD`` are taken at the start of slot a0, also when automatic mode
  starts the adaptation. A later write of these registers does not change a running adaptation.
* LMS runs only if R(d*) > ``THRESHOLD``. Otherwise the command ends with ``NO_LOCK`` at slot a0 + 8192 and no
  table is written.

LMS
~~~

For step i = 0 to 187, with n = 4 + i, x(n) = ref[n] and y = fb[n + d*]:

* Cy_I = (C_I y_I - C_Q y_Q) >> 10 and Cy_Q = (C_I y_Q + C_Q y_I) >> 10.
* e = sat16(x_I - Cy_I) + j sat16(x_Q - Cy_Q).
* For each tap m, with u = ref[n - m], the entry is the nearest one to the index of p(u):
  k = min(511, p[30:22] + p[21]). The update is

    D_I = sat16((e_I u_I + e_Q u_Q) >> MU_SHIFT),  D_Q = sat16((e_Q u_I - e_I u_Q) >> MU_SHIFT)

    G_m(k) <- sat16(G_I + D_I) + j sat16(G_Q + D_Q)

* Step i reads every tap's entry in the phase-B cycle of slot a0 + 8192 + 2i and writes it in the phase-B cycle
  of the next slot. The next step reads two slots later, after that write, so a step always reads the result
  of the step before. No forwarding is needed, and the result equals one update at a time in sample order.
* Saturating the entry at 511 keeps a full-scale sample (I = Q = 0x7FF0 gives index 511, fraction 128) from
  wrapping to entry 0.
* The command ends with ``ADAPT_DONE`` at slot a0 + 8192 + 376. The correlation finishes well inside the 8192
  slots before the first LMS read; the fixed start makes every table write fall in a known slot.

Abort and time-out
~~~~~~~~~~~~~~~~~~

An ``ABORT`` command ends the running command at slot ca with ``ABORTED``. An abort during a capture or the
correlation writes no table. An abort during LMS completes every step whose read slot lies before ca, starts no
other, and raises ``TABLES_CHANGED`` if any entry was written. An abort while idle has no effect.

From release 1.1, ``CONTROL.MUTE`` ends a running command in the same way. The core registers ``MUTE`` at
every edge, so a ``MUTE`` written at h is seen from edge h+1, and every slot boundary at or after edge h+2
at which a command is running while ``MUTE`` is seen is a slot ca. The command ends there exactly as an
``ABORT`` written at h would end it, and a command is ended only once, at the first such slot of either
kind. ``CAPTURE`` and ``ADAPT`` answer SLVERR while ``MUTE`` is set, so no command starts while muted.

A command counts as running at slot ca if it is running in cycle 2 ca - 1. The wait of automatic mode counts as running,
and the table initialization does not. The abort replaces any outcome that the command
would have raised at the same edge, and every abort clears ``SNAPSHOT_VALID``. When the step read in slot
ca - 1 still has its write in slot ca, ``BUSY`` stays high for the phase-A cycle of slot ca in which that
write is presented.

Outcomes
~~~~~~~~

Every command ends at one edge. Its event toggles at that edge and ``BUSY`` is low from the cycle that the
edge starts.

==================  ===========================================================================
outcome             edge
==================  ===========================================================================
``CAPTURE_DONE``    end of the cycle in which the later snapshot receives its 256th word
``TIMEOUT``         start of slot c0 + 1024
``FB_RESET``        end of the first cycle from 2 c0 on in which the feedback reset is seen
``NO_LOCK``         start of slot a0 + 8192
``ADAPT_DONE``      start of slot a0 + 8568
``ABORTED``         start of slot ca, with ``TABLES_CHANGED`` at the same edge
==================  ===========================================================================

``CAPTURE`` or ``ADAPT`` while the engine is busy, or ``ADAPT`` with ``SNAPSHOT_VALID`` low, is ignored by
the core. ``cmd_ack_toggle`` follows every command in its command slot, ignored ones too.

``ADAPT`` while ``SNAPSHOT_VALID`` is low, or ``CAPTURE`` or ``ADAPT`` while the engine is busy or a command is
still on its way to the core, answers SLVERR and does nothing.

Host access
~~~~~~~~~~~

The host reaches the tables and snapshots through phase B as well. A request registered in the control
domain at edge h reaches the core at edge h+1, and the macro captures it at the first edge at or after h+2
that starts a phase-B cycle. If the engine is busy in the cycle before that edge, the access does nothing
and answers SLVERR. Table entry k of tap m is the 32-bit word at its bank address. A table write passes the
write strobes to the macro's byte write mask, so only the strobed bytes change, and a write with every strobe
low changes nothing. The snapshots are read-only from the host.

A snapshot read keeps the same timing as a table read, although the snapshot macros belong to the engine. A
write to a snapshot, an address outside the tables and snapshots and a table of a tap at or above ``TAPS``
answer SLVERR with the timing of a register access. ``host_rdata`` holds the word from the edge at which
``host_ack_toggle`` changes until the next host access or command.
