Maroon-DPD interface
====================

The block has three ensemble inputs with valid/ready handshakes, a DAC output without back-pressure, a
feedback input on its own clock and an AXI4-Lite slave for control. Timing of the internal cycles is in
``specification.rst``.

Ports
-----

=======================  ====  =====  ==========  =========================================================
port                     dir   width  clock       function
=======================  ====  =====  ==========  =========================================================
``core_clk``             in    1                  81.92 MHz core clock
``rst_n``                in    1                  core and control reset, active low
``ctrl_clk``             in    1                  40.96 MHz, ``core_clk`` divided by two, rising with it
``fb_clk``               in    1                  40.96 MHz from the observation receiver, asynchronous
``fb_rst_n``             in    1                  feedback reset, active low
``ensE_valid``           in    1      core_clk    ensemble E (0, 1, 2) offers a sample
``ensE_ready``           out   1      core_clk    ensemble E's FIFO has room; driven by a register
``ensE_i``, ``ensE_q``   in    12     core_clk    ensemble sample, signed
``dac_valid``            out   1      core_clk    high in the first of the two cycles of each DAC sample
``dac_i``, ``dac_q``     out   14     core_clk    predistorted sample, signed; each held for two cycles
``fb_i``, ``fb_q``       in    12     fb_clk      observed amplifier output, signed
``s_axi_*``              both         ctrl_clk    AXI4-Lite slave, 16-bit address, 32-bit data
``irq``                  out   1      ctrl_clk    level interrupt
``scan_en``              in    1                  scan shift enable, also the clock gates' test enable
``test_mode``            in    1                  bypasses the reset synchronizers
``scan_in``              in    8                  scan chain inputs
``scan_out``             out   8                  scan chain outputs
=======================  ====  =====  ==========  =========================================================

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[15:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the ``s_axi_`` prefix. There is no
``awprot`` or ``arprot``.

Ensemble inputs
---------------

A sample is transferred at a ``core_clk`` edge where ``ensE_valid`` and ``ensE_ready`` are both high. Each
input has a four-word FIFO, and ``ensE_ready`` is high in every cycle in which the FIFO holds fewer than four
words after that edge's transfers. The front end takes one word from each FIFO per 40-cycle frame at a fixed
cycle of the frame. An empty FIFO at that cycle gives a zero sample and increments the ensemble's underflow
count. A source that offers data every cycle therefore transfers one sample every 40 cycles after the FIFO
has filled.

DAC output
----------

One 14-bit sample every two cycles, with no back-pressure. ``dac_valid`` is high in the phase-B cycle in
which a new sample appears, and the sample is held for that cycle and the next.

DAC mute
--------

From release 1.1, ``CONTROL.MUTE`` silences the amplifier drive without a reset, while the gain tables keep
their contents. ``MUTE`` is read-write and resets to 0. It is written under the register rules above, so
it takes effect at the handshake edge h of the write and a write with ``wstrb[0]`` low leaves it unchanged.

* While muted, ``dac_i`` and ``dac_q`` are 0 in every DAC sample. ``dac_valid`` keeps its rate.
* The forward path, the table reads and the predistorter keep running. When ``MUTE`` clears, the output
  resumes with the latency of release 1.0 (12 cycles), as if it had never been muted.
* Mute and unmute act at a DAC sample boundary, so no held sample changes between its two cycles. The
  first muted (or unmuted) sample is the first DAC sample that starts at or after ``core_clk`` edge h+2.
  When h starts a phase-B cycle, that sample starts at h+2, and otherwise at h+3.
* The tables are never adapted from a muted amplifier's output. ``MUTE`` rising while a capture, a
  correlation, the wait of automatic mode or an LMS adaptation runs ends that command as an ``ABORT``
  written at h does (specification, adaptation, abort). ``CAPTURE`` or ``ADAPT`` written while ``MUTE`` is
  set answers SLVERR and has no effect.
* The table initialization after reset runs whatever ``MUTE`` is, and ``rst_n`` clears ``MUTE``.

AXI4-Lite slave
---------------

Every channel completes in order and the slave holds no more than one write and one read. On the write side
the slave waits until both ``awvalid`` and ``wvalid`` are high, then raises ``awready`` and ``wready``
together for one cycle. Address and data are taken at that handshake edge h. ``wstrb`` is honoured for
registers and tables. A table write writes only the strobed bytes of the entry, and every other byte keeps its
value. The read side raises ``arready`` for one cycle once ``arvalid`` is high and no read is outstanding.
``bvalid`` and ``rvalid`` stay high until ``bready`` and ``rready``.

* A register write takes effect at h, and ``bvalid`` rises at the next edge.
* A register read returns the value that the register held in the cycle before h, and ``rvalid`` rises at
  the next edge.
* A table or snapshot access goes to the core (specification, adaptation, host access). ``bvalid`` or
  ``rvalid`` rises at the first ``ctrl_clk`` edge after the core has finished it.
* At most one table or snapshot access is outstanding. While one runs, the other channel's handshake for a
  table or snapshot address waits. If a write and a read to tables or snapshots are both waiting, the write
  is taken first.
* A register read and a register write at the same edge are both taken; a read of the register being
  written returns the old value.

Address bits 1:0 are ignored. A write with every strobe low changes nothing. To a writable register
(``COMMAND`` and ``UNDERFLOW`` included) it answers OKAY, to a table it is answered as any table write, and to
a read-only register, a snapshot or an unmapped address it answers SLVERR. ``COMMAND`` reads as 0.
``CORR_COUNTS`` gives both counts as 10-bit two's complement fields without sign extension.

Responses: OKAY, or SLVERR for an unmapped address, a table address of a tap at or above ``TAPS``, a write to
a read-only register or a snapshot, a table or snapshot access while the engine is busy, and the command
cases below. From release 1.1, ``CAPTURE`` or ``ADAPT`` while ``MUTE`` is set also answers SLVERR. An access that answers SLVERR has no effect, and a read that answers SLVERR returns 0.

Memory map
----------

==============  =================  ==========================================================
address         name               content
==============  =================  ==========================================================
0x0000          ``ID``             read-only 0x4D44_5044, then ``TAPS`` in ``CONFIG``
0x0004          ``CONFIG``         read-only: [3:0] ``TAPS``
0x0008          ``CONTROL``        [0] ``AUTO``: a capture chains into an adaptation;
                                   [1] ``MUTE``: the DAC output is 0 (from release 1.1);
                                   reset 0
0x000C          ``COMMAND``        write-only: [0] ``CAPTURE``, [1] ``ADAPT``, [2] ``ABORT``
0x0010          ``STATUS``         see below
0x0014          ``IRQ_ENABLE``     [14:8] enables for the event bits of ``STATUS``; reset 0
0x0018          ``LOOP_GAIN``      [31:16] C_I, [15:0] C_Q; reset 0x4000_0000
0x001C          ``MU_SHIFT``       [4:0]; reset 24
0x0020          ``THRESHOLD``      [8:0], unsigned; reset 96
0x0024          ``CORR_LAG``       read-only [5:0] d*; reset 0
0x0028          ``CORR_COUNTS``    read-only [25:16] R(d*), [9:0] I(d*), both signed;
                                   reset 0
0x002C          ``ROT_INC0``       [8:0] phase increment of ensemble 0; reset 405 (-107)
0x0030          ``ROT_INC1``       [8:0] ensemble 1; reset 0
0x0034          ``ROT_INC2``       [8:0] ensemble 2; reset 107
0x0038          ``UNDERFLOW``      read: [7:0], [15:8], [23:16] saturating counts of ensembles 0, 1, 2;
                                   a write of any value clears all three
0x1000-0x2FFF   tables             tap m entry k at 0x1000 + 0x800 m + 4 k
0x3000-0x33FF   ``REF_SNAPSHOT``   ref[j] at 0x3000 + 4 j, read-only
0x3400-0x37FF   ``FB_SNAPSHOT``    fb[j] at 0x3400 + 4 j, read-only
==============  =================  ==========================================================

Reserved bits read 0 and ignore writes.

``STATUS``:

=====  ===================  ====  ===========================================================================
bit    name                 kind  meaning
=====  ===================  ====  ===========================================================================
0      ``BUSY``             RO    a command or the table initialization is running
1      ``INIT_DONE``        RO    the tables have been initialized since reset
2      ``SNAPSHOT_VALID``   RO    the last capture succeeded and neither ``rst_n`` nor an abort has followed
8      ``CAPTURE_DONE``     W1C   a capture succeeded (not raised in automatic mode)
9      ``ADAPT_DONE``       W1C   an adaptation ran its 188 LMS steps
10     ``NO_LOCK``          W1C   R(d*) was not above ``THRESHOLD``; no table written
11     ``TIMEOUT``          W1C   a capture did not fill within 1,024 slots
12     ``FB_RESET``         W1C   a capture overlapped the feedback reset
13     ``ABORTED``          W1C   a command was aborted
14     ``TABLES_CHANGED``   W1C   an aborted adaptation had written entries
=====  ===================  ====  ===========================================================================

A read at h returns the whole status of cycle h-1. An outcome sets its event bit in the cycle that its edge
starts, the cycle in which ``BUSY`` goes low. ``irq`` rises at the first ``ctrl_clk`` edge after that edge and
falls at the edge h of a write that clears the event or its enable. An ``IRQ_ENABLE`` write at h that enables
an event whose edge is before h raises ``irq`` at h. Writing 1 to an event bit at h clears it, except that an
event whose edge is h-2, h-1 or h stays set.

Where requests meet
-------------------

======================================================  ==============================================
case                                                    outcome
======================================================  ==============================================
host table or snapshot access while the engine is busy  SLVERR, no effect
host table access during the table initialization       SLVERR, no effect
host table write and forward read of one entry          the write falls in phase B; forward reads from
                                                        the next slot on see it
host write then read of one entry                       the read returns the new value
``CAPTURE`` or ``ADAPT`` while busy or in flight        SLVERR, no effect
``ADAPT`` with ``SNAPSHOT_VALID`` low                   SLVERR, no effect
``ABORT`` while idle                                    OKAY, sent to the core, no effect
any ``COMMAND`` bit during the table initialization     SLVERR, no effect
``COMMAND`` with no bit set                             OKAY, no effect, even with a command in flight
``ABORT`` during capture or correlation                 ``ABORTED``, tables untouched, snapshots invalid
``ABORT`` during LMS                                    steps read before the abort slot are written,
                                                        ``ABORTED`` and ``TABLES_CHANGED``
capture with ``fb_clk`` stopped                         ``TIMEOUT`` at slot c0 + 1024
capture overlapping ``fb_rst_n``                        ``FB_RESET``; a capture that fills before the core
                                                        sees the reset succeeds with words written before
                                                        the fall
``rst_n`` during any command                            everything restarts; tables initialized again
two LMS updates of one entry in consecutive steps       the second reads the first's result
full-scale sample in LMS                                entry 511 is updated, never entry 0
several ``COMMAND`` bits in one write                   ``ABORT`` wins; ``CAPTURE`` with ``ADAPT`` is a
                                                        capture
``UNDERFLOW`` written at h, empty pop at h or h+1       the pop is counted
``ROT_INCE`` written                                    used from the next frame that starts two or more
                                                        cycles after the write
``MUTE`` rising during a capture or the correlation     as ``ABORT`` written at h: ``ABORTED`` at slot ca,
                                                        tables untouched, snapshots invalid
``MUTE`` rising during the wait of automatic mode       as ``ABORT``: ``ABORTED``, no adaptation is started
``MUTE`` rising during LMS                              as ``ABORT``: steps read before slot ca are written,
                                                        ``ABORTED`` and ``TABLES_CHANGED``
``MUTE`` rising while idle, or falling                  no command effect; the DAC output follows ``MUTE``
``MUTE`` with an ``ABORT`` pending or running           the command ends once, with ``ABORTED``, at the
                                                        earlier of the two slots
``CAPTURE`` or ``ADAPT`` while ``MUTE`` is set          SLVERR, no effect; a ``COMMAND`` write with
                                                        ``ABORT`` set is an ``ABORT`` and answers OKAY
``MUTE`` during the table initialization                the initialization runs to its end; the DAC
                                                        output is 0 while muted
host table write while muted                            OKAY, written; the output shows it once unmuted
``rst_n`` while muted                                   everything restarts unmuted
``MUTE`` written with ``wstrb[0]`` low                  ``MUTE`` unchanged
======================================================  ==============================================
