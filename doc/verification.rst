Verification
============

We verify ``maroon_dpd`` with one self-checking testbench, ``maroon_dpd_tb``. It is a generic player and
checker. The reference model writes each run as a folder of hex files under ``tests/cases/NAME/``, with the
stimulus and the expected outputs cycle by cycle, and the bench plays it against the design and compares.
The bench was written from the specification and the interface document, without the RTL. It also checks a
set of rules that need no model, so a fault that the model shares with the RTL can still show.

The bench runs in Verilator 5 (``--binary --timing``) and in Icarus. It picks the run with ``+test=NAME`` and
the ``core_clk`` period with ``+period_ns=X`` (12.207 by default). It reads files only, writes none, and
instantiates the design once as ``dut`` with its default ``TAPS``.

Bench structure
---------------

One process drives every pin. It steps through time in quarters of the core period P and waits for each
absolute time, so rounding to the 1 ps precision does not accumulate. Both clocks change in the same step,
so a ``ctrl_clk`` flop never sees a core value of the same edge.

========================================  ==========================================================
event                                     time
========================================  ==========================================================
``core_clk`` rising edge k                t_k = k P + P/2
``ctrl_clk`` rising and falling           rises at t_k for even k, falls at t_k for odd k
``ens*``, AXI master and resets           driven for absolute cycle k at t_k + P/4
``fb_rst_n`` of an event with offset o     falls at t_cycle + o P/64 and rises at t_(cycle+length) + o P/64
outputs of absolute cycle k               sampled at t_k + 3P/4
``fb_clk`` rising edge j, locked           t_(2j+1+offset) + P/2, falling a core period later
``fb_clk`` rising edge j, free-running     line j of ``fbclk.hex``, falling halfway to edge j+1
``fb_i``, ``fb_q`` of fb cycle j          driven a quarter of the way from fb edge j to edge j+1, sampled by
                                          the design at edge j+1
========================================  ==========================================================

Absolute cycle k lies between core edges k and k+1. With the locked clock the ``fb_clk`` edges fall halfway
between two core edges. A run can instead give every ``fb_clk`` edge time, which a separate process of the bench
plays, so that ``fb_clk`` drifts against ``core_clk`` with any frequency offset and phase. The generator moves
an edge that falls within 4 ps of a multiple of P/4 to 4 ps from it, because a core edge or an input change
there could be ordered either way by the simulator. The crossing is then still deterministic, and the model
predicts every popped word from the edge times. ``scan_en``, ``test_mode`` and ``scan_in`` stay low.

The AXI4-Lite master starts the operations of ``axi.hex`` in order. It raises ``awvalid``, ``wvalid`` and
``arvalid`` at the issue cycle or a given number of ``ctrl_clk`` cycles after it, so the address can come before
its data or the data before its address, and holds each until its handshake. ``bready`` and ``rready`` are high
unless the operation holds its response: then the ready is low from the issue until the response valid has been
seen at the given number of edges, and high from the next cycle. Handshakes are taken from the outputs of the
odd cycle before each ``ctrl_clk`` edge. An operation completes at the edge of its response handshake, and the
next one may issue in the cycle that edge starts.

The master keeps the write and the read channel apart, with at most one operation outstanding on each. An
operation normally waits until every operation before it has completed. With the overlap flag it needs only
its own channel to be free, so it can run beside a write or a read on the other channel, and a write and a
read can issue in the same cycle. Each response is checked against the line of the operation that its channel
carries. If an operation's issue cycle comes before the operations that it waits for have completed, the bench
reports it as late, so the model's timing assumptions are checked as well. This also checks that a table or
snapshot access is held while the other channel's one runs and that a register access is not.

Case format
-----------

Each run folder holds the files below, all for ``$readmemh`` with one hex value a line.

``param.hex`` has 16 words of 32 bits.

=====  ======================================================================================
word   content
=====  ======================================================================================
0      N, the number of absolute core cycles to run (at most 65,536; 131,072 from release 1.1)
1      the number of feedback words in ``fb.hex`` (at most 32,768; 65,536 from release 1.1)
2      fb edge offset in core edges, 0 or 1
3      the number of AXI operations in ``axi.hex`` (at most 1,024)
4      the number of events in ``evt.hex`` (at most 256)
5      flags: bit 0 marks the workload, bit 1 checks ``irq`` for unknown values from cycle 0
6      R, the core edge after which ``rst_n`` and ``fb_rst_n`` rise (at t_R + P/4)
7      first cycle of the figure window
8      end of the figure window (exclusive), a multiple of 40 cycles after its start
9      the number of lines in ``timing.hex``, 0 or the number of AXI operations
10     the number of ``fb_clk`` edges in ``fbclk.hex`` (at most 40,000), 0 for the locked clock
11-15  0
=====  ======================================================================================

``in.hex`` has N lines of 76 bits, line k being the inputs during absolute cycle k. The model drives the
sources itself, holding a sample while valid is high and ready is low, so the bench only plays the lines.

=======  ==============================
bits     pin
=======  ==============================
75       0
74       ``ens2_valid``
73:62    ``ens2_i``
61:50    ``ens2_q``
49       ``ens1_valid``
48:37    ``ens1_i``
36:25    ``ens1_q``
24       ``ens0_valid``
23:12    ``ens0_i``
11:0     ``ens0_q``
=======  ==============================

``out.hex`` has N lines of 36 bits with the expected outputs of each cycle. A field group is compared only in
cycles where its check bit is set.

=======  ==========================================
bits     content
=======  ==========================================
35:34    0
33       compare the three ``ens*_ready``
32       compare ``dac_valid``, ``dac_i``, ``dac_q``
31       ``ens2_ready``
30       ``ens1_ready``
29       ``ens0_ready``
28       ``dac_valid``
27:14    ``dac_i``
13:0     ``dac_q``
=======  ==========================================

``fb.hex`` holds one 24-bit word ``{fb_i, fb_q}`` per fb cycle. After the last word both inputs are 0.

``axi.hex`` holds one 128-bit operation a line.

=======  ===============================================================================
bits     field
=======  ===============================================================================
127:96   issue cycle, even for a write or a read
95:92    op: 1 write, 2 read, 3 wait for ``irq`` high, 4 check ``irq`` low
91:88    check: bit 0 compares the response, bit 1 compares ``rdata & mask``
87:86    expected response
85:84    overlap flag, 1 to issue beside the other channel's operation, else 0
83:80    ``wstrb``
79:64    address
63:32    write data, expected read data, or the cycle limit of op 3
31:0     read data mask
=======  ===============================================================================

``timing.hex`` holds one 32-bit word for each line of ``axi.hex``. A run without it uses zero for every field.

=======  ===============================================================================================
bits     field
=======  ===============================================================================================
31:16    cycle, counted from the issue cycle, in which the response valid must first be seen; 0 not checked
15:12    ``wvalid`` delay in ``ctrl_clk`` cycles
11:8     ``awvalid`` or ``arvalid`` delay in ``ctrl_clk`` cycles
7:0      number of ``ctrl_clk`` edges at which the response valid is seen with ``bready`` or ``rready`` low
=======  ===============================================================================================

``fbclk.hex`` holds the rising edge times of ``fb_clk`` in ps, one a line, each more than 2 ps after the one
before. A run with this file cannot stop ``fb_clk`` with an event of kind 3.

Issue cycles never decrease from one line to the next. The overlap flag is allowed on ops 1 and 2 only, and
an interrupt operation still waits for both channels. Op 3 passes when ``irq`` is high in one of the cycles
from the issue cycle to the issue cycle plus the limit minus one. Op 4 passes when ``irq`` is low in its issue
cycle. Both act at the output sample of their cycle, so a write or a read due in the cycle in which one of them
ends counts as late.

``evt.hex`` holds one 64-bit event a line: cycle (63:32), kind (31:24), offset (23:16) and length (15:0).

====  ==================================================================================================
kind  event
====  ==================================================================================================
1     ``rst_n`` low from t_cycle + P/4 for ``length`` core cycles
2     ``fb_rst_n`` low likewise, or with a nonzero offset o from t_cycle + o P/64 for ``length`` core cycles
3     ``fb_clk`` held low from the first fb edge after t_cycle for ``length`` core cycles (0 means to the end)
====  ==================================================================================================

The offset is 0 for kinds 1 and 3. For kind 2 it lies between 1 and 63 and is not a multiple of 16, so a moved
``fb_rst_n`` change never shares a time with a clock edge, an input change or an output sample. A separate
process of the bench plays it. The generator keeps every ``fb_clk`` edge at least 50 ps from it, and an event
may not move the pin in a cycle that another event moves.

While ``fb_clk`` is stopped the feedback words still change at the times of their fb cycles, as an observation
receiver would keep sending them. The stopped edges do not sample them.

While ``rst_n`` is low the master holds its valids low. An operation in flight when ``rst_n`` falls is dropped
without a response check, which matches the loss of a transfer in flight that the specification states. A
response valid that comes for it after the reset fails the check for a response without a request. The model
drops the same operations, so the runs can place a reset in any cycle of a transfer. An operation due while
``rst_n`` is low waits for the first even cycle after it rises.

Figures
-------

In the workload run the bench counts, over the figure window, the transfers of each ensemble (valid and
ready both high at an edge) and the cycles with ``dac_valid`` high. It prints

* ``FIGURE cycles_per_ensemble_sample X``, the window length over the count of the slowest ensemble
* ``FIGURE cycles_per_dac_sample Y``, the window length over the count of DAC samples

The specification's figures are 40 and 2, and the sign-off limits hold them as goals.

Checks without the model
------------------------

These follow from the specification alone and run in every cycle of every run. The bench judges no output
before absolute cycle 4, because a random start without a falling ``rst_n`` edge is cleared only by the first
clock edges.

* No output is unknown or floating: ``dac_*``, ``ens*_ready``, every ``s_axi_*`` output and ``irq``. With bit 1
  of the flags, ``irq`` is checked from cycle 0. Only a four-state simulator can see this, so Verilator runs
  check it in name only.
* While ``rst_n`` is low, the readies (``ens*_ready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``),
  ``s_axi_bvalid``, ``s_axi_rvalid``, ``irq`` and ``dac_*`` are all 0.
* ``dac_valid`` first rises within 7 cycles after ``rst_n`` rises. This is three ``ctrl_clk`` edges for the
  release and one cycle to phase B. From then on it is high in alternate cycles, and ``dac_i`` and ``dac_q``
  hold their value in the cycle after ``dac_valid``.
* ``s_axi_awready`` equals ``s_axi_wready`` at every ``ctrl_clk`` edge, and is high only while ``awvalid`` and
  ``wvalid`` are both high. ``s_axi_arready`` is high only while ``arvalid`` is high.
* A response valid stays high until its ready, and ``bresp``, ``rresp`` and ``rdata`` hold while it waits.
* With ``timing.hex``, each response valid is first seen in the cycle that the model gives.
* The AXI outputs and ``irq`` change only at ``ctrl_clk`` edges, outside a reset.
* Every response is OKAY or SLVERR, a read with SLVERR returns 0, and no response comes without an accepted
  request of its kind.
* Every operation completes by the end of the run.

The checks of held responses, valid-qualified readies, response cycles and the free-running feedback clock,
and the reset and crossing runs, were each run once against a fault made for the purpose in a scratch copy of
the RTL or of a case, and failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - first failing line
   * - ``awready`` raised on ``awvalid`` alone, axi
     - ``cycle 1247 s_axi_awready with s_axi_awvalid 0b1 and s_axi_wvalid 0b0``
   * - ``arready`` held while a read is pending, axi
     - ``cycle 475 s_axi_arready without s_axi_arvalid``
   * - ``bvalid`` cleared without ``bready``, axi
     - ``cycle 1069 s_axi_bvalid fell before s_axi_bready, operation 13``
   * - ``rresp`` toggled while ``rvalid`` waits, axi
     - ``cycle 497 s_axi_rresp held for operation 1 expected 0x2 actual 0x0``
   * - one response cycle in ``timing.hex`` moved by 2, host
     - ``cycle 1213 first s_axi_bvalid cycle of operation 40 expected 0x4bf actual 0x4bd``
   * - every ``fb_clk`` edge 3,052 ps later than the model's, fbppm
     - ``cycle 6952 AXI operation late: operation 92 due at cycle 6952 while operation 91 runs``, then
       ``cycle 7829 s_axi_rdata of operation 109 at 0x3400 expected 0x1870397 actual 0x2270363``
   * - ``timing.hex`` or ``fbclk.hex`` a line short
     - ``error in case ...: timing.hex has fewer than 350 lines``
   * - ``s_axi_bvalid`` without its reset, resetaxi
     - ``cycle 6292 s_axi_bvalid in reset expected 0x0 actual 0x1``, and from a random start
       ``cycle 5 s_axi_bvalid without an accepted write``. The resets run passes this fault.
   * - FIFO read pointer not cleared by the feedback reset, fifoearly
     - ``cycle 3005 s_axi_rdata of operation 35 at 0x3400 expected 0x1200085 actual 0x0`` (fifolate and
       fbppm fail likewise). The resets run passes this fault.
   * - ``fb_rst_n`` offset of 16, or two events moving the pin in one cycle, fbword
     - ``error in case ...: event 1 of kind 2 has offset 16`` and ``event 1 moves fb_rst_n in a cycle that
       another event moves``

Each mismatch prints a line with the absolute cycle, the field, the expected and the actual value. The bench
stops after 10 mismatches. Its last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that goes
64 cycles past N.

Runs
----

============  ==================================================================================================
run           what it shows
============  ==================================================================================================
workload      all three ensembles offer a sample every cycle, the DAC output matches the model, and the two
              figures and the activity for the power analysis come from this run
host          register reset values and access, ``wstrb``, SLVERR cases, table and snapshot access during the
              initialization and after it, table read-back of unity in tap 0 and zero in the other taps, and
              the DAC output from the first cycle after reset. Single-byte writes to each 9-bit register
              (``THRESHOLD``, ``ROT_INC0`` to ``ROT_INC2``) must keep the other byte. ``ens0_valid`` and
              ``ens1_valid`` fall for 100 and 60 cycles while ``ready`` is high and the pins carry the inverted
              next sample, which must not enter. Ensemble 2 stops for 400 cycles and underflows 6 times.
              Writes and reads meet on the two channels. A table write and a read of the same entry issued
              in one cycle return the new value, a read of ``ID`` beside a running table write is not held,
              a table read behind a running table write and a table write behind a running table read both
              wait for the response, and a read of ``LOOP_GAIN`` taken at the edge of its write returns the
              old value.
adapt         a capture and an adaptation at 0 degree loop phase, with the DAC output matching the model cycle
              for cycle while LMS writes the tables. ``CORR_LAG`` and ``CORR_COUNTS`` keep their reset values
              when read during the search and after it, up to slot a0 + 8192.
phase90       the loop at 90 degrees, with a wrong and a correct correction. During the second adaptation
              ``CORR_LAG`` and ``CORR_COUNTS`` still give the result of the first until slot a0 + 8192.
phase180      the loop at 180 degrees, run and read like phase90
phase45       the loop at 45 degrees, adapted without and then with the correction, and again after the loop
              phase moves to 270 degrees before the next capture
auto          a capture in automatic mode chaining into an adaptation at slot c0 + 1024
abort         ``ABORT`` during the capture, the correlation and LMS, with ``ABORTED``, ``TABLES_CHANGED`` and a
              table read-back. A last ``ABORT`` falls in slot a0 + 8192 of an adaptation at a wrong loop phase.
              It raises ``ABORTED`` alone, without ``NO_LOCK``, and ``CORR_LAG`` and ``CORR_COUNTS`` keep the
              result of the adaptation before.
fbstop        ``fb_clk`` stopped during a capture, ending in ``TIMEOUT``, then an abort and tables read back
              unchanged
resets        each reset alone in mid-traffic and both together, at the minimum length, with an access in the
              first cycle after each release and a capture overlapping ``fb_rst_n``
fullscale     a full-scale sample during an adaptation updates entry 511 and leaves entry 0 unchanged
meet          a register write and a table or snapshot read issued in one cycle, so that both handshakes fall on
              one edge: ``LOOP_GAIN`` with a table read, ``CAPTURE`` with a table read, a refused write of ``ID``
              with a snapshot read and a ``STATUS`` clear with a table read. Each must be answered on its own
              channel. This run fails, see below.
axi           table reads across the end of the initialization, one ``ctrl_clk`` cycle later each. Every
              ``wstrb`` value on a table entry and on ``LOOP_GAIN``, single bytes on ``IRQ_ENABLE``,
              ``MU_SHIFT`` and ``CONTROL``, ``STATUS`` clears and ``COMMAND`` writes without byte 0. Then 140
              random register and table operations with ``awvalid`` and ``wvalid`` delayed by 0 to 6 cycles in
              either order, responses held for up to 12 edges, and a write and a read of one address issued up
              to three cycles apart in either order. Last, a table read issued 6 cycles before to 13 cycles after
              a ``CAPTURE`` and after the ``ABORT`` that ends it (the same cycle is in meet), each followed by a
              table write and a read-back of the entry, so the host meets the engine at its start and its end.
fbppm         ``fb_clk`` 100 ppm fast for 10,500 core cycles and then 100 ppm slow, so its edges pass through
              every phase of the core period and back. 40 rounds of a capture with snapshot words read back,
              ``fb_rst_n`` in a capture (``FB_RESET``), or ``fb_rst_n`` between captures with the next
              ``CAPTURE`` written in the first cycle after its release.
fbcoarse      the same with ``fb_clk`` 4% slow and then 4% fast, 24 rounds
resetaxi      ``rst_n`` alone and ``fb_rst_n`` alone from each cycle of five transfers, from the cycle after the
              issue to the cycle after the response handshake: a register write with its address two cycles
              late and its response held for two edges, a register read held for three, a table write with its
              data two cycles late, a table read and a snapshot read. Before each ``rst_n`` two stored registers
              are written with random values, and before a table transfer a random table entry as well. After
              it the first ``ctrl_clk`` cycle after the release carries a read of one of those registers, or a
              table read that must answer SLVERR, and the registers and the entry read back at their reset and
              initial values. ``fb_rst_n`` must not disturb the transfer, and a register read goes out in the
              first cycle after its release.
resetboth     the same with both resets together
fifoearly     ``fb_clk`` locked at twice the core period with its edges 0.1 P after a core edge, ahead of the reset
              pins. ``fb_rst_n`` alone, ``rst_n`` alone and both together, each starting in each of the eight
              cycles after an ``fb_clk`` edge, which covers the input register, the FIFO write, the three pointer
              stages and the pop of a word. ``fb_rst_n`` falls in a capture, which ends with ``FB_RESET``, and
              the next ``CAPTURE`` is written in the first cycle after the release. ``rst_n`` follows random
              register and table contents, checked as in resetaxi. A capture follows every reset and its
              snapshot words 0, 1, 128 and 255 are read back.
fifolate      the same with the edges 0.6 P after a core edge
underflow     ``UNDERFLOW`` cleared beside an empty pop, with ensembles 0 and 1 offering nothing and the counts
              read before and after each clear. With h odd the handshake edge h lies 3 and 1 core edges before
              the pop and 1 after it, and after a core reset that makes h even, 2 before, at the pop's edge
              and 2 after. A pop at h or later must stay counted (count 1) and a pop before h must be cleared
              (count 0). A write with every strobe low at the pop's edge leaves the count counting.
status        ``STATUS`` read at the first ``ctrl_clk`` edge after the edge that ends a command, which must
              show ``BUSY`` low with the outcome's event: ``TIMEOUT`` with ``fb_clk`` stopped, ``FB_RESET``
              with the reset seen in either parity of cycle, ``CAPTURE_DONE``, and ``NO_LOCK`` (``THRESHOLD``
              at 511) before and ``ADAPT_DONE`` after a core reset that moves the ``ctrl_clk`` edges to the
              other parity. An ``ABORT`` has ``STATUS`` read beside it at h+4, the first edge after its end
              (``ABORTED``), and at h+2, the last edge before it (``BUSY`` high, no event).
fbword        ``fb_clk`` at 25.39 ns, so that the feedback snapshot fills last. ``fb_rst_n`` falls 0.95 ns
              after core edge P-1 or 0.95 ns before edge P, where P pops the capture's last feedback word,
              and again one cycle earlier. A fall in cycle P-1 must end with ``CAPTURE_DONE`` and
              ``SNAPSHOT_VALID``, and a fall in cycle P-2 with ``FB_RESET``. In both the last word written
              into the snapshot is the observed word, read back with the one before it. A capture follows
              each, with its words checked.
strobes       table writes with some or all strobes low: ``wstrb`` 0xC and 0x3 on tap 1 entry 14, 0 on tap 2
              entry 176, single bytes and pairs on tap 0 entry 300, each read back. Two tap 0 entries that the
              signal uses take a full word, then each half and then no strobe, so the DAC output shows every
              byte. A strobed write and a read of the entry issued in one cycle. Strobed and strobeless
              writes answer SLVERR during the initialization, for tap 3 and while a capture runs, and change
              nothing.
============  ==================================================================================================

The first twelve runs are the bench of ``design.json``. The others stand under ``[[extra_bench]]`` in
``signoff/maroon_dpd.toml`` with the same bench, because the sign-off tool takes at most twelve runs for a
bench. resetaxi, resetboth, fifoearly, fifolate and a second resets run start from random values in every
register, memory and variable (Verilator's ``+verilator+rand+reset+2`` with seeds 3 to 7), so each reset
meets a different start state as well as the random contents that the runs write.

The four runs after fifolate were played on the RTL of ``297f1ba``, before the repair of the four faults
below, and each failed on its own fault. The other runs that failed there are named with the fault that their mismatches show, and the rest
passed.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - fault
     - runs that fail
     - first failing line
   * - ``underflow_clear`` taken at both core edges of its ``ctrl_clk`` cycle, each setting the count to
       the pop of that edge
     - underflow
     - ``cycle 1191 s_axi_rdata of operation 5 at 0x0038 expected 0x101 actual 0x100``
   * - ``STATUS`` events from the control register alone, loaded at the first ``ctrl_clk`` edge after the
       outcome
     - status, auto, abort
     - status: ``cycle 3095 s_axi_rdata of operation 1 at 0x0010 expected 0x802 actual 0x2``
   * - ``fb_rst_n`` clears the FIFO words at once, while the read side pops for two more edges
     - fbword
     - ``cycle 1617 s_axi_rdata of operation 5 at 0x37fc expected 0xfdd90173 actual 0x0``
   * - a table write stores the strobed bytes and zeros in the others
     - strobes, axi
     - strobes: ``cycle 1083 s_axi_rdata of operation 5 at 0x1838 expected 0xfea42f73 actual 0xfea40000``

All runs together must stay under 40 s in Verilator. In the sign-off tool's build the twelve runs of
``design.json`` take 3.8 s, and the twenty-four runs together take about 8 s. The four runs after fifolate add
55,138 cycles, 42,684 of them in status, and the longest run is abort, with 74,202 cycles.

DAC mute
--------

Release 1.1 adds ``CONTROL.MUTE`` (interface, DAC mute) to the RTL, the model, the case generator and the
bench limits. Its cases are appended to host, abort, auto and
resets, because ``design.json`` already holds the twelve runs that the sign-off tool takes for a bench. The
part of each of those runs that was there before is unchanged cycle for cycle. The axi run and the reset runs
of the extra bench write ``CONTROL`` with random data, so they mute the DAC at random as well.

The bench needed nothing new for the mute apart from room for longer runs. It compares ``dac_i`` and ``dac_q``
with the model in every cycle, so the first muted and the first unmuted sample of each ``MUTE`` write, the
zero output while muted and the output after the unmute, with the tables as the engine left them, are all
checked exactly. The generator makes sure that a wrong sample shows: at every ``MUTE`` change the two samples
on either side of the first one that the write reaches are nonzero without the mute.

Where the handshake edge h falls in a DAC sample decides whether the first muted sample starts at h+2 or at
h+3. host and auto release ``rst_n`` so that every ``ctrl_clk`` edge starts a phase-B cycle (h on a sample
boundary), abort so that every edge falls in the second cycle of a sample, and resets moves between the two
with two more resets.

The abort slot ca of a command that ``MUTE`` ends is fixed from both sides where the ports show it. In a
capture the reference words of slots ca-1 and ca are read back, the first new and the second still from the
capture before. In LMS the number of steps written shows in the tables and in the DAC output after the unmute,
and in the decision slot in ``TABLES_CHANGED`` and the correlation results. In the correlation and in the wait
of automatic mode a ``STATUS`` read beside the ``MUTE`` write bounds it from one side: at h+2 it must not yet
show ``ABORTED`` (host) and at h+4 it must (abort, auto).

============  ==================================================================================================
run           cases added for the mute
============  ==================================================================================================
host          ``MUTE`` reads back, a write with ``wstrb[0]`` low leaves it clear and leaves it set, and a
              single-byte write clears it beside ``AUTO``. A mute of 240 cycles. Host writes of the four tap 0
              entries that the signal uses most, while muted, read back and seen at the DAC once unmuted.
              ``CAPTURE``, ``ADAPT`` and both together answer SLVERR while muted and change nothing, while a
              ``COMMAND`` write with no bit, with ``wstrb[0]`` low, ``ABORT``, ``ABORT`` with ``CAPTURE`` and
              ``ABORT`` with ``ADAPT`` answer OKAY and leave ``SNAPSHOT_VALID``. ``ADAPT`` after the unmute is
              taken, and ``MUTE`` ends it in the correlation.
abort         a mute of 240 cycles. ``MUTE`` in slot c0 + 100 of a capture with an ``ABORT`` right after it,
              and an ``ABORT`` in a capture with ``MUTE`` right after it: each ends with ``ABORTED`` and
              ``SNAPSHOT_VALID`` clear, and no event follows once it is cleared. ``MUTE`` in the correlation, with the results and tables unchanged. ``MUTE``
              with ca = a0 + 8192: ``ABORTED`` alone, and ``CORR_LAG`` and ``CORR_COUNTS`` keep the adaptation
              before, although this search would give other counts. ``MUTE`` with ca = a0 + 8233 and an
              ``ABORT`` right after it: steps 0 to 20 are written, the last in slot ca, with ``ABORTED`` and
              ``TABLES_CHANGED``, and the written entries are read back.
auto          a mute of 240 cycles. ``MUTE`` in slot c0 + 800, in the wait of automatic mode: ``ABORTED``, no
              adaptation at c0 + 1024, ``SNAPSHOT_VALID`` clear and the tables unchanged. ``MUTE`` in slot
              c0 + 70 of an automatic capture.
resets        a mute of 240 cycles. ``rst_n`` while muted, then ``CONTROL`` read as 0 in the first
              ``ctrl_clk`` cycle after the release and the DAC running unmuted. ``MUTE`` written in the next
              control cycles, early in the table initialization, which ends on time with the tables as
              initialized, while commands and table accesses still answer SLVERR. A mute with the release in the other cycle,
              ``rst_n`` while muted again and a last mute.
============  ==================================================================================================

The model's tests of the mute are in ``model/test_mute.py``. Each command phase is run
twice, ended once by ``MUTE`` and once by an ``ABORT`` written at the same edge, in both release cycles, and
the two must leave the same events, table writes and results.

Each of the faults below was planted in a scratch copy of the release 1.1 RTL, and the twenty runs were played
on it. The table gives the runs that failed and the first line of one of them.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - fault
     - runs that fail
     - first failing line
   * - DAC register takes ``MUTE`` one cycle late (first muted sample at h+3 or h+4)
     - host, auto, resets, resetaxi, resetboth, fifoearly
     - auto: ``cycle 20710 dac_i expected 0x0 actual 0x837``
   * - DAC register takes ``MUTE`` from the control register (h+1)
     - abort, resets, axi, resetaxi, resetboth, fifoearly, fifolate
     - abort: ``cycle 36759 dac_i expected 0x3ae9 actual 0x0``
   * - DAC register cleared in every cycle while muted, not at a sample start
     - the same
     - abort: ``cycle 36760 dac_i hold expected 0x3ae9 actual 0x0``
   * - ``E2`` delay line held while muted
     - host, auto, abort, resets, axi
     - abort: ``cycle 37021 dac_i expected 0x3f51 actual 0x17f``
   * - ``MUTE`` ends no command
     - host, auto, abort
     - auto: ``cycle 22627 s_axi_rdata of operation 53 at 0x0010 expected 0x2002 actual 0x7``
   * - ``MUTE`` ends no capture
     - auto, abort
     - abort: ``cycle 37923 s_axi_rdata of operation 104 at 0x3190 expected 0xc714c33a actual 0xf9480525``
   * - ``MUTE`` ends no correlation
     - host, abort
     - abort: ``cycle 39381 s_axi_rdata of operation 128 at 0x0010 expected 0x2002 actual 0x7``
   * - ``MUTE`` ends no wait of automatic mode
     - auto
     - ``cycle 22627 s_axi_rdata of operation 53 at 0x0010 expected 0x2002 actual 0x7``
   * - ``MUTE`` ends no LMS
     - abort
     - ``cycle 56428 AXI operation late: operation 145 due at cycle 56428 while operation 144 runs``
   * - the engine takes ``MUTE`` one cycle late
     - abort
     - ``cycle 37923 s_axi_rdata of operation 104 at 0x3190 expected 0xc714c33a actual 0xf9480525``
   * - the engine takes ``MUTE`` from the control register
     - host, auto
     - host: ``cycle 5135 s_axi_rdata of operation 207 at 0x0010 expected 0x2 actual 0x2002``
   * - ``MUTE`` raises ``ABORTED`` while the engine is idle
     - host, auto, abort, resets
     - abort: ``cycle 36771 s_axi_rdata of operation 89 at 0x0010 expected 0x2 actual 0x2002``
   * - ``MUTE`` counts the table initialization as running
     - resets
     - ``cycle 7665 s_axi_rdata of operation 64 at 0x0010 expected 0x1 actual 0x2001``
   * - an abort by ``MUTE`` keeps ``SNAPSHOT_VALID``
     - host, auto, abort
     - abort: ``cycle 39381 s_axi_rdata of operation 128 at 0x0010 expected 0x2002 actual 0x2006``
   * - an abort by ``MUTE`` raises no ``TABLES_CHANGED``
     - abort
     - ``cycle 73713 s_axi_rdata of operation 157 at 0x0010 expected 0x6002 actual 0x2002``
   * - ``CAPTURE`` taken while muted
     - host
     - ``cycle 4923 s_axi_bresp of operation 190 expected 0x2 actual 0x0``
   * - ``MUTE`` written whatever ``wstrb[0]`` is
     - host
     - ``cycle 3844 dac_i expected 0x0 actual 0x2b0e``
   * - ``MUTE`` without its reset
     - resets, resetaxi, resetboth, fifoearly, fifolate
     - resets: ``cycle 7645 s_axi_rdata of operation 62 at 0x0008 expected 0x0 actual 0x2``

Running
-------

The sign-off tool builds the bench with Verilator and runs the twelve runs of ``design.json``::

    signoff run signoff/maroon_dpd.toml --only design,bench

The runs of the extra bench are played only by the coverage and mutant checks::

    signoff run signoff/maroon_dpd.toml --only coverage,mutants

To run one case directly, build the bench with the RTL of ``design.json`` and the simulation models of the
256x32 macro and the clock-gate cell, then run it from the project root. The sign-off tool writes both models
to ``models.sv`` in its bench folder, and the direct build reuses that file from an earlier run::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -Irtl \
        --Mdir build/bench/obj --top-module maroon_dpd_tb -o bench \
        build/signoff/maroon_dpd/bench/models.sv \
        $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        tb/maroon_dpd_tb.sv
    build/bench/obj/bench +test=host +period_ns=12.207
    build/bench/obj/bench +test=fifoearly +verilator+rand+reset+2 +verilator+seed+5 +period_ns=12.207

Open items, of the bench and of every other check, are listed in ``signoff/pending``.

Own checks
----------

The sign-off tool does not measure the targets below, so the project checks them with short scripts of its own.
``make signoff`` runs each of them after the sign-off command. Each prints one PASS or FAIL line, writes its
figures to a small report, and fails on a missing input, an unparsed line, a crash or a time-out. Each has a bad
input registered as a ``[[fault]]`` in ``signoff/maroon_dpd.toml`` (the patches and scripts are in
``tests/faults/``), so the sign-off run plants it in a copy of the project and its build and requires the check
to fail there and pass without it. The faults of ``check-clocks``, ``scan-sim`` and the Liberty and SDC view
checks take minutes each, so they run with ``--release`` only. The table gives the line that each check printed
when it was run by hand on its bad input, on the ``signoff-02`` build. The bench has one such fault too,
``dac_i_truncated.patch``, which truncates the in-phase DAC sample instead of rounding it and must fail the
sign-off tool's ``bench`` check.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - target
     - what it shows
     - bad input and the failing line
   * - ``reset-x``
     - Icarus, RTL, every register unknown at the start. Both resets low together for 100 ns, then every
       output bit is known in each of 700 core cycles from the third ``ctrl_clk`` edge after ``rst_n`` rises,
       and the outputs that the reset section names are 0 during reset. Two runs: all inputs 0, and data
       buses unknown while their valid is low with ``bready`` and ``rready`` high. No output is exempt.
     - ``dac_valid_unreset.patch``, the reset of ``dac_valid`` removed: ``RESET-X FAIL: idle=low: 0 unknown
       bits after reset, 7 port samples not low in reset``
   * - ``latency``
     - Icarus, RTL. The combined sample (``comb_i``, ``comb_q``, the E0 register) reaches ``dac_i`` and
       ``dac_q`` after N core cycles, measured on ``dpd_predistorter`` with written tables and on the top with
       unity tables, against the limit of 14. ``FIGURE predistorter_latency_cycles 12``.
     - ``tap_sum_extra_stage.patch``, two extra register pairs before E11: ``LATENCY FAIL: 16 cycles is
       above the limit of 14``
   * - ``scan-sim``
     - Icarus, final netlist with the kit's cell models. Traces the eight chains from ``scan_in`` to
       ``scan_out``, checks that every flop is in one chain, that no chain changes clock or ends on a
       synchronizer's first stage, and that the order matches the stitching report. Then shifts a random
       pattern through all chains with ``test_mode`` and ``scan_en`` high and compares each ``scan_out`` bit
       for bit after exactly its chain's length.
     - the first ``RESET_B`` of the final netlist tied to 0: ``SCAN SIM FAIL: chain 6: 0 unknown, 12 reset
       and 623 pattern bits wrong from strobe 163``. By hand before: one flop's ``SCD`` cut (``chain 3:
       u_rotator.direct[4]$_DFF_PN0_ feeds nothing``) and two flops swapped (``chain 3 position 500 is
       u_rotator.direct[3]$_DFF_PN0_ in the netlist and u_rotator.direct[4]$_DFF_PN0_ in the stitching
       report``)
   * - ``check-utilization``
     - scan-inserted cell area of the scan stage's database over the core less each macro with its 10 um
       halo, within 0.01 of 0.48, and the same figures as the floorplan report.
     - every tenth cell deleted from the scan stage's database: ``FAIL utilization 0.4341 of 1449536.0 um2
       free``
   * - ``check-clocks``
     - one OpenROAD session for each mode and corner with that corner's SPEF. Insertion delay and skew per
       clock, and the slew at every pin of each tree against the SDC's 1.0 ns, with the sign-off limit of
       150 ps at register and macro clock pins at the typical corner.
     - every clock buffer that drives another clock buffer swapped for ``clkbuf_1`` (543 on the
       ``signoff-06`` database, their ``dont_touch`` marks cleared first): ``FAIL clocks func ss_100C_1v60
       ... 1513 pins over limit``, run by hand on a copy of that database (1519 on that of ``signoff-04``).
       The earlier input, the leaf buffer with the most register clock pins, stayed under the limit with
       leaves of eight sinks, so that the release run of ``signoff-05`` reported the check as passing on it;
       without the cleared marks the input stopped on ODB-0368 in the first release run of ``signoff-07``
   * - ``check-no-512``
     - no stage's platform, script, log, report, final view or sign-off file names the withdrawn 512x32
       macro.
     - one 256x32 instance of the synthesized netlist renamed to the 512x32 macro: ``FAIL stage logs name the
       512x32 macro: build/maroon_dpd/1_synth.v``, and the same in the final netlist: ``FAIL final view
       build/maroon_dpd/8_final.v names the 512x32 macro``
   * - ``check-floorplan``
     - the placed database against the floorplan: utilization, outline, macro keep-outs and arrangement, pin
       sides and layers, the eight scan chains and the routing layers.
     - ``ens0_valid`` moved to the east edge: ``FAIL pin ens0_valid at (2177.50, 844.90) on met3 is off its
       west side``
   * - ``check-views-lef``
     - the abstract against the database: size, every pin on its planned edge and equal to the database pin,
       ``VDD`` and ``VSS`` exactly the met5 straps, li1 obstructed over the core, met1 to met4 over the outline
       and met5 apart from the supply pins.
     - ``ens0_valid`` moved to the east edge of the LEF: ``FAIL views lef: 2 faults, first: signal pin
       ens0_valid at 2177 844.75 2178 845.05 is off the west edge``
   * - ``check-views-liberty``
     - each model: every port, the three clock pins, supplies as pg_pins, setup and hold on every constrained
       input, clock to output on every output, capacitance and the SDC's ``max_transition`` on every pin, and
       every arc as the routed database times it at that corner.
     - the first setup arc of the ss model 0.5 ns larger: ``FAIL views liberty ss_100C_1v60: 1 faults, first:
       ss_100C_1v60: ens0_valid setup_rising core_clk rise_constraint is -0.9675 ns in the model, -1.4675 ns in
       the database``
   * - ``check-views-sdc``
     - each mode SDC gives the committed SDC's setup and hold slack at every port and register data pin, and
       reads on the final netlist without a warning.
     - ``ens0_i[0]`` renamed in the functional view: ``Error: views_check_sdc.tcl, 14 views: read_sdc
       build/maroon_dpd/views/maroon_dpd_func.sdc: [WARNING STA-0366] port 'ens0_data[0]' not found``. By hand, the
       netlist session alone: ``FAIL views sdc func on the netlist: 1 warnings``, and a 2 ns larger input
       delay on ``ens0_i[0]``: ``FAIL views sdc func: 5 of 30751 pins differ from the committed SDC``
   * - ``model-test``
     - pytest of the reference model: front-end gain, the loop-delay correlation in every quadrant, LMS
       convergence on a compressing amplifier, table indexing and the port timing of the model, with the
       ``UNDERFLOW`` clear beside a pop, ``STATUS`` at the end of a command, the feedback word after a fall
       of ``fb_rst_n`` and table write strobes and the DAC mute (``model/test_mute.py``).
     - ``lms_step_sign.patch``, the in-phase LMS step negated: ``FAILED
       model/test_model.py::test_lms_reduces_the_error_of_a_compressing_amplifier``
   * - ``latency``, ``reset-x``
     - a missing input, a time-out of 5 s and a report with an unparsed line each fail as well.
     -

In shift the scan simulation holds ``rst_n`` and ``fb_rst_n`` low together for eight 40 ns cycles with the
clocks running and releases them 12 ns after a rising edge, in the cycle of the first ``scan_in`` bit, so the
first strobes show each flop's reset value. A flop without a reset (the feedback FIFO words) may show an
unknown value at its strobe, and every other strobe must be 0 or 1. It runs at zero delay and with one waveform on all three clocks,
so shift timing is left to the shift mode of the timing sign-off. Chains swapped within themselves are found only
by the comparison with the stitching report of the same placement.


Mutants that survive
--------------------

The sign-off mutants are caught by the runs above, apart from the four below. On the 1.1 RTL the mutants
check caught 96.7% of all mutants and 90.0% of the control mutants, and the first three below survived. The
fourth survived on the 1.0 RTL and was not drawn on 1.1. Each changes no value at the
ports in any run that the specification allows, so no test can catch it.

=========================================================  ============================================================
mutant                                                     why the ports cannot show it
=========================================================  ============================================================
``u_halfband_engine.pop1`` never reset                     it loads 0 at the first clock edge in reset, before anything
                                                           reads it. Only ``test_mode``, which bypasses the reset
                                                           synchronizer, would leave it unknown.
``u_adapt_engine.corr_lag_count`` never reset              the start of an adaptation sets it before any use
``u_halfband_engine.product2_valid`` at 1 in ``sum2_q``    the extra loads are overwritten before the rotator reads the
                                                           sum
``u_predistorter.ready_e3`` loaded in every cycle          bypass ends one sample earlier, right after the table
                                                           initialization, when the tables hold exactly the bypass
                                                           gain, so the output is the same
=========================================================  ============================================================

Fault found by the meet run
---------------------------

The meet run failed on the RTL of commit ``9b4758e``. Its first meeting issues a write of ``LOOP_GAIN`` and a
read of table entry 3 of tap 0 in cycle 1034, and both handshakes fall on edge 1038. The write was answered at
cycle 1041 as expected, but a second ``bvalid``, with SLVERR, followed at cycle 1045 although no write was
outstanding, and ``rvalid`` never rose for the read::

    mismatch: cycle 1045 s_axi_bvalid without an accepted write
    mismatch: cycle 1068 AXI operation late: operation 2 due at cycle 1068 while operation 1 runs
    mismatch: AXI operation 1 not complete at the end of the run
    BENCH FAIL

The interface states that a table or snapshot access goes to the core, that ``bvalid`` or ``rvalid`` rises at
the first ``ctrl_clk`` edge after the core has finished it, and that every channel completes in order. The
slave's host request took the write whenever any write handshook, so a register write beside a forwarded read
sent the read to the core as a write of the register's address. The same happened with a ``COMMAND`` write
beside a table read, which the axi run first showed at cycle 7691. The request now takes the write only when
the write itself is forwarded (``rtl/dpd_axi_regs.v``), and the meet run passes.

Not covered
-----------

* The runs of the extra bench are not played by the bench check, so CI judges them only through coverage and
  mutants, which require every run to pass.
* Metastability is not simulated. Every ``fb_clk`` edge is kept 4 ps from a core edge or input change, so an
  edge inside a synchronizer's setup window is not modelled, although the sweeps place edges within 4 ps on
  both sides of every core edge.
* ``bready`` and ``rready`` are low only in an operation that holds its response, never while the channel is
  idle, and the master never withdraws a valid.
* Resets shorter than the minimum length, and ``rst_n`` with ``core_clk`` stopped.
* ``scan_en``, ``test_mode`` and ``scan_in`` stay low, and ``scan_out`` is not checked. The scan shift
  simulation covers the chains.
* ``TAPS`` other than 3, since the bench does not override parameters.
* Outputs are sampled once a cycle, so a glitch between samples is not seen.
* A ``MUTE`` write and an ``ABORT`` never take effect in one slot, because the write channel puts at least six
  cycles between their handshakes. The rule of the earlier slot is run with the second write right after the
  first, in both orders.
* In the correlation and in the wait of automatic mode each run bounds the abort slot of ``MUTE`` from one side
  only (DAC mute, above).
* ``fb_rst_n`` while muted, and ``MUTE`` with ``fb_clk`` stopped.
* The mute cases share their runs with earlier cases, so a mute failure is reported under host, abort, auto or
  resets.
