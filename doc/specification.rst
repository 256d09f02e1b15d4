Maroon-DPD specification
========================

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power amplifier.
Each ensemble arrives as 12-bit I/Q at 2.048 Msps. We interpolate each by four, turn it to its block offset,
sum the three, interpolate the sum by five to 40.96 Msps and predistort it through per-tap gain tables before
the DAC. An adaptation engine captures the predistorter input and the observed amplifier output, finds the loop
delay by sign-bit correlation and updates the tables by LMS while the forward path keeps reading them.

The block is hardened flat as ``maroon_dpd`` on sky130 (sky130_fd_sc_hd) with the 256x32 SRAM
``sky130_sram_1kbyte_1rw1r_32x256_8``. The 512x32 macro of the original plan was withdrawn, so each tap's
512-entry table is split over two 256x32 banks. Ports, registers and the memory map are in ``interface.rst``.

Clocks and time base
--------------------

``core_clk`` runs at 81.92 MHz (12.207 ns), 40 times the DAB sample rate. ``ctrl_clk`` is ``core_clk``
divided by two outside the block and rises with every second ``core_clk`` edge. ``fb_clk`` (40.96 MHz) comes
from the observation receiver and is asynchronous to both.

We count core cycles from reset. Cycle 0 is the first cycle in which the synchronized core reset is released.
"The end of cycle t" is the rising edge that starts cycle t+1. ``dpd_timebase`` holds the frame counter:

* ``frame_cycle`` is t mod 40 during cycle t. A frame is 40 cycles, one sample period of each ensemble.
* A slot is a pair of cycles, 2j and 2j+1, and carries one sample of the combined 40.96 Msps stream.
  The even cycle of a slot is phase A and the odd cycle is phase B. ``phase_b`` is bit 0 of ``frame_cycle``.

Every rate in the block is a fixed fraction of the core clock, so every unit runs on fixed cycles of the frame
and none of them stalls. Throughput is one ensemble sample per 40 cycles on each input and one DAC sample per
two cycles, whatever ``TAPS`` is.

Number formats
--------------

==================================  ==========================================================
signal                              format
==================================  ==========================================================
ensemble input, ``ens*_i/q``        signed 12-bit, full scale 2048
interpolated and combined samples   signed 16-bit I and Q
table entry (gain)                  signed 16-bit I (bits 31:16) and Q (15:0), 14 fraction bits, unity 0x4000
squared magnitude                   unsigned 31-bit, ``min(I*I + Q*Q, 2^31 - 1)``
DAC output, ``dac_i/q``             signed 14-bit
feedback input, ``fb_i/q``          signed 12-bit, sign-extended to 16 bits in the snapshot
loop-gain correction                signed 16-bit I and Q, 10 fraction bits (16.0 is 0x4000)
==================================  ==========================================================

``sat16`` and ``sat14`` clip to the signed range of that width. ``>>`` is an arithmetic shift (floor).

Front end
---------

.. include:: frontend.rst

Predistorter
------------

For memory tap m (0 to ``TAPS`` - 1) the table is indexed by the squared magnitude of x(n-m). The output is

  y(n) = sum over m of x(n-m) * G_m(p(n-m))

where G_m is interpolated between adjacent entries of tap m's 512-entry table. The squared magnitude
p = min(I*I + Q*Q, 2^31 - 1) gives the index k = p[30:22] and the fraction f = p[21:14]. With G(k) and
G(k+1) the two entries (G(512) reads as G(511)):

  d = G(k+1) - G(k),  G = G(k) + ((f * d) >> 8)

separately for I and Q. G always lies between the two entries and needs no saturation. The complex product
x * G has 14 fraction bits, and the DAC takes the top 14 of the 16 sample bits, so

  dac = sat14((S + 2^15) >> 16),  S = sum over m of (x_I G_I - x_Q G_Q) + j (x_I G_Q + x_Q G_I).

x(n) is the combined sample of slot n. It is loaded into the E0 register at the end of cycle 2n, the phase-A
cycle of slot n. The pipeline then advances one stage a cycle:

====  ===========  ====================================================================================
edge  end of       work
====  ===========  ====================================================================================
E0    2n           combined sample x(n) registered (reference point of the latency)
E1    2n+1         I*I and Q*Q partial products reduced to carry-save
E2    2n+2         p(n) registered; the taps' copies p(n-m) and x(n-m) come from a delay line of 2 cycles a tap
E3    2n+3         index and bank addresses captured by the macros' own input registers (phase A read)
E4    2n+4         read data of both banks of every tap registered at the macro outputs
E5    2n+5         entries ordered by index parity, difference d
E6    2n+6         f * d_I, partial products
E7    2n+7         G_I registered (bypass forces tap 0 to 0x4000 and the other taps to 0), f * d_Q partial products
E8    2n+8         G_Q registered (0 in bypass), x_I G_I and x_Q G_I partial products
E9    2n+9         x_I G_I and x_Q G_I summed, -x_Q G_Q and x_I G_Q partial products
E10   2n+10        complex product of each tap
E11   2n+11        tap sum S
E12   2n+12        DAC register, loaded through rounding and saturation, or with 0 while muted. ``dac_valid``
                   is high in cycle 2n+13 and the sample holds for cycles 2n+13, 2n+14
====  ===========  ====================================================================================

The latency from the combined sample to the DAC port is 12 cycles, against the limit of 14. Every multiplier is
split over two stages, since a full adder or a mux4 takes about 1.2 ns at the slow corner and a cycle holds
about 10.5 ns of logic after uncertainty and derates. A stage receives a new sample only once a slot, so each
multiplier of a tap serves two products a slot. One 8 x 17 multiplier forms f * d_I and then f * d_Q. Two
multipliers form the real and the imaginary part, each with G_I in its first cycle and G_Q in its second, and
each part is completed by adding its second product to its first. The real-part multiplier takes -x_Q as its
second operand, so its x input is 17 bits wide. The squares I*I and Q*Q are formed once for all taps.

Every pipeline register is reset, so the DAC output after reset is fixed from cycle 0 and is 0 until the
first combined sample arrives. ``dac_valid`` is high in every phase-B cycle from cycle 1 on.

Mute. From release 1.1, ``CONTROL.MUTE`` is registered in the core at every edge, beside the DAC register,
and the DAC register is loaded with 0 while that copy is set. A ``MUTE`` written at edge h therefore
reaches the first DAC sample that starts at or after edge h+2, and every stage before E12 runs as without
it. The same register in the engine ends a running command as an abort does (Adaptation, abort and
time-out).

Bypass. Until the table initialization ends the predistorter runs in bypass. The bypass bit is the engine's
``init_done`` as seen at E3, and it travels with the sample, so no sample that read a table before its
initialization reaches the DAC. The initialized tables give the same output as the bypass.

Table banking
-------------

Bank 0 of tap m holds the even entries (entry 2a at address a) and bank 1 the odd entries (2a+1 at address a).
Adjacent entries always lie in different banks, so both are read in one cycle:

* k even: both banks are read at address k/2.
* k odd, below 511: bank 1 at (k-1)/2 and bank 0 at (k+1)/2.
* k = 511: bank 1 at 255 gives both entries; bank 0 is read at address 0 and its data is not used.

Macro port 0 serves every access, on ``core_clk``. Port 1 is deselected (``csb1`` high) and its inputs are tied.

* Phase A: the predistorter reads every table macro. The macro captures the address at the end of the phase-B
  cycle before, so during phase-B cycles the macro inputs carry the predistorter's read.
* Phase B: the adaptation engine (LMS, initialization and host access) reads or writes. Its request is on the
  macro inputs during the phase-A cycle and is captured at the end of it.

A write in the phase-B cycle of slot j is seen by the forward read of slot j+1 and later. A write and a forward
read never meet on one macro.

Table initialization. From cycle 0 the engine writes address j of every table macro in the phase-B cycle of
slot j, j = 0 to 255: 0x4000_0000 (unity) in both banks of tap 0 and 0 in every other tap. ``init_done`` is set
at the end of cycle 511. Host table access and commands answer SLVERR until then.

Units
-----

==========================  ==========  ============================================================
module                      clock       function
==========================  ==========  ============================================================
``dpd_timebase``            core        frame counter and slot phase
``dpd_ensemble_input`` x3   core        four-word input FIFO, zero sample and underflow count
``dpd_halfband_engine``     core        two halfband stages for the three ensembles, two lanes
``dpd_rotator``             core        shared complex rotator, three phase accumulators
``dpd_interp5``             core        sum with saturation, polyphase interpolation by five, E0
``dpd_predistorter``        core        E1 to E12, the table macros and their phase mux
``dpd_adapt_engine``        core        snapshots, correlation, LMS, initialization, host access
``dpd_fb_capture``          fb, core    input registers and the asynchronous FIFO
``dpd_axi_regs``            ctrl        AXI4-Lite slave, registers, interrupt
``dpd_sram_256x32``                     wrapper of the 256x32 macro, port 1 tied off
``dpd_clock_gate``                      wrapper of sky130_fd_sc_hd__sdlclkp, test enable ``scan_en``
``dpd_sync_2ff``                        two-stage synchronizer
``dpd_reset_sync``                      reset synchronizer, asynchronous assertion, ``test_mode`` bypass
==========================  ==========  ============================================================

Boundaries between units:

* Table port. Macro index b + 2 m is bank b of tap m. The engine drives ``tbl_csb``, ``tbl_web``,
  ``tbl_addr`` (8 bits a macro), ``tbl_din`` (32 bits a macro) and the byte write mask ``tbl_wmask`` (4 bits
  a tap, for both banks) during phase-A cycles; the predistorter puts them on the macro inputs then, and its
  own read address during phase-B cycles. ``tbl_dout`` is every macro's raw read data. The engine registers it
  at the end of the phase-B cycle of its access.
* Host port, control to core. ``host_req_toggle`` changes for each table or snapshot access and holds
  ``host_write``, ``host_addr`` (word address, bits 15:2), ``host_wdata`` and the write strobes ``host_wstrb`` until
  ``host_ack_toggle`` follows it. ``host_rdata`` and ``host_error`` are valid once it has.
* Command port. ``cmd_toggle`` changes for each accepted ``COMMAND`` write and holds ``cmd_capture``,
  ``cmd_adapt`` and ``cmd_abort``. ``cmd_ack_toggle`` follows it in the command slot. While the two differ,
  a command is in flight.
* Events. ``event_toggle[6:0]`` changes once for each event of ``STATUS`` bits 8 to 14.
* Configuration. Register fields go from the control domain to the core directly. The two clocks are
  synchronous and every such path is timed as a single ``core_clk`` cycle.

Adaptation
----------

.. include:: adaptation.rst

Resets
------

.. include:: resets.rst

Size and tap count
------------------

The plan estimated 36,000 cells for three taps. The first full netlists are far larger, because every
multiplier of the filters, the rotator, the predistorter and the LMS is built as a Booth array with
Kogge-Stone adders to meet the slow corner, and about 7,200 flops carry an asynchronous reset and a scan
mux. The flow's synthesis of commit ``9b4758e``, with only ``TAPS`` changed, gives:

=====  =====================  ======
TAPS   synthesized cells      macros
=====  =====================  ======
2      93,076                 6
3      105,332                8
4      115,806                10
=====  =====================  ======

No tap count brings the block near 36,000 cells; a tap costs about 10,000 cells, so the estimate was low
in every unit rather than in the taps. The planned size is therefore the first synthesis at three taps,
105,000 cells in the sign-off limits, and the size check allows 1.5 times that. We keep the planned three
taps and eight macros. Two taps would save a ninth of the cells and two macros but give up a tap of
amplifier memory. Four taps stay within the limit but add two macros to an outline that is fixed at RTL
freeze. The placed count and the scan-inserted area of the chosen netlist are in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit ``9b4758e``. The files under ``rtl/`` have not changed since, and the runs of the
clock tree (``cts-04``), the netlist simulation, the equivalence checks and the crossing search gave no reason
for a change. From now on an RTL change needs a reason from a report, a review or a failing test.

One change has been made since. The bench run ``meet`` showed that a register write and a forwarded table or
snapshot read, handshaking on one edge, sent the read to the core as a write and hung the read channel
(``doc/verification.rst``, Fault found by the meet run). The AXI slave's host request now takes the write only
when the write is forwarded. The change adds no register, and every stage of the flow runs again from
synthesis.

The frozen netlist has 105,332 synthesized cells and a scan-inserted cell area of 699,104 um\ :sup:`2`. At
48% utilization and 1.5 : 1 this gives the outline below, derived in the Outline part of the floorplan
section. The outline is fixed with the RTL.

=====================  ==================================
item                   value
=====================  ==================================
die width              2,178.0 um
die height             1,452.0 um
die area               3,162,456 um\ :sup:`2`
core                   5.06, 5.44 to 2,172.58, 1,444.32 um
utilization            48.23%
=====================  ==================================

Floorplan and clocking
----------------------

.. include:: floorplan.rst
