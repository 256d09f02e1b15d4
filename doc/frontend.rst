The front end takes one sample of each ensemble per frame, interpolates each ensemble by four in two halfband
stages, turns it to its block offset and sums the three. The sum is interpolated by five into E0, one sample per
slot. Every unit runs on fixed cycles of the frame, taken from ``frame_cycle``, and none of them stalls. Every
register is reset, so the combined stream is exactly predictable from cycle 0 and is 0 until the first popped
samples reach it.

Filters
~~~~~~~

The filters are designed and quantized by ``model/filter_design.py``, which writes the coefficients into
``rtl/dpd_filter_coefficients.vh`` and ``model/coefficients.py``. Each is a minimax design with integer
coefficients, and each carries its interpolation gain, so the passband gain of the chain is one.

==================  ======  ========================  ===========================  ===========================
filter              taps    rate in, out (Msps)       passband, stopband (MHz)     coefficient format
==================  ======  ========================  ===========================  ===========================
halfband stage 1    31      2.048, 4.096              0 to 0.768, 1.280 to 2.048   signed 16-bit, 15 fraction
halfband stage 2    11      4.096, 8.192              0 to 0.768, 3.328 to 4.096   signed 14-bit, 13 fraction
interpolator by 5   50      8.192, 40.96              0 to 2.480, 5.712 to 10.672  signed 14-bit, 13 fraction
                                                      and 13.904 to 18.864
==================  ======  ========================  ===========================  ===========================

Both halfbands have the centre tap 1/2, which becomes a plain delay once the gain of two is applied, so only the
symmetric pairs of the other branch are multiplied (8 pairs in stage 1, 3 in stage 2). The interpolator's
stopbands are the images of the combined band (plus and minus 2.48 MHz) at multiples of 8.192 MHz. Between
them lies only what the halfbands have already rejected. Its taps are rounded so that each polyphase branch
sums to exactly 8192, which makes its DC gain exactly one.

We measure the quantized filters, and the whole chain for each ensemble from its own input band to the
40.96 Msps output. A chain image is any input frequency 2.048k plus or minus 0.768 MHz (k not 0) that reaches
the output, taken relative to the passband. The ripple is the spread of the chain gain over the ensemble's
1.536 MHz at its place in the combined band. The script fails when a figure misses its target.

====================================  ==========  ============
figure                                target      measured
====================================  ==========  ============
halfband stage 1 stopband             60 dB       68.52 dB
halfband stage 2 stopband             60 dB       70.28 dB
interpolator stopbands                60 dB       71.31 dB
chain image rejection, ensemble 0     60 dB       69.07 dB
chain image rejection, ensemble 1     60 dB       69.06 dB
chain image rejection, ensemble 2     60 dB       69.07 dB
chain ripple, ensembles 0 and 2       0.05 dB     0.0171 dB
chain ripple, ensemble 1              0.05 dB     0.0126 dB
====================================  ==========  ============

The halfbands are not trimmed for DC. Their two branches differ by 0.067% (stage 1) at DC, which leaves a
constant input with an image at 2.048 MHz that is 69 dB down, inside the stopband figure above.

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rounding adds half an LSB and then shifts right arithmetically, and every width change to 16 bits
saturates. Samples are signed 16-bit I and Q from the first halfband output on, with the 12-bit input scaled
by 16 (full scale 2048 becomes 32768).

For ensemble e with input samples x(m), stage 1 coefficients c1(k), stage 2 coefficients c2(k), interpolator
taps h(t) and quarter-wave table S, the stages compute the following for I and Q alike.

=====================  ==============================================================================
stage                  arithmetic
=====================  ==============================================================================
stage 1, filtered      u(2m) = sat16((2^10 + sum over k = 0..7 of c1(k) (x(m-k) + x(m-15+k))) >> 11)
stage 1, delayed       u(2m+1) = 16 x(m-7), exact
stage 2, filtered      y(2n) = sat16((2^12 + sum over k = 0..2 of c2(k) (u(n-k) + u(n-5+k))) >> 13)
stage 2, delayed       y(2n+1) = u(n-2), exact
rotator                r = sat16((y_I C - y_Q S + 2^14) >> 15) + j sat16((y_I S + y_Q C + 2^14) >> 15)
sum                    s = sat16(r0 + r1 + r2), separately for I and Q
interpolator           z(5j+p) = sat16((2^12 + sum over i = 0..9 of h(5i+p) s(j-i)) >> 13)
=====================  ==============================================================================

The pre-added pairs are 13 bits in stage 1 and 17 bits in stage 2, and no sum is truncated before its final
shift. Saturation can act in five places, all of them only for inputs near full scale. The filtered branch of
a halfband has an absolute coefficient sum of 2.04 in stage 1 and 1.46 in stage 2, so a full-scale input
whose signs follow the coefficients saturates it. The rotator saturates when a rotated I or Q exceeds full
scale, which a sample with both I and Q near full scale does at 45 degrees. The sum saturates when the three
ensembles together exceed full scale, and the interpolator, whose phases have absolute sums of 1.26 to 1.75,
saturates on the overshoot of a full-scale step.

Halfband engine
~~~~~~~~~~~~~~~

``dpd_halfband_engine`` holds the sample history in registers. Stage 1 keeps x(m-1) to x(m-15) of each
ensemble and reads x(m) from the ensemble input's sample register, and its history shifts at the pop, when that
register loads the next sample. Stage 2 keeps u(n) to u(n-5) of each ensemble and shifts once for u(2m) and
once for u(2m+1). Each lane reads two words of one history a cycle, adds them and multiplies I and Q by one
coefficient. The product is split over two register stages and accumulated in the next.

===========  ===========================================================================================
lane cycle   work on the pair read in cycle c
===========  ===========================================================================================
c            read two history words, pre-add (I and Q)
c+1          low and high halves of the coefficient times the pre-added pair
c+2          product
c+3          accumulate, the first pair of an output loads the rounding constant plus its product
===========  ===========================================================================================

The last pair of an output is read in cycle c, so its sum is complete at the end of c+3. Stage 1 shifts
u(2m) into the stage 2 history at the end of c+4, and the rotator takes y(2n) in cycle c+4.

The frame is fixed for both lanes. The table gives the ``frame_cycle`` of each pop and each lane read for the
samples popped in frame f. The pop and the stage 1 reads fall in frame f. The stage 2 reads of y(4m) start in
frame f and end by cycle 3 of frame f + 1, and the reads of y(4m+2) fall in frame f + 1.

===========  ===============  =================================  ========================================
ensemble     pop and stage 1  stage 1 lane reads (pairs 0..7)    stage 2 lane reads (pairs 0..2)
             history shift
===========  ===============  =================================  ========================================
0            11               13 to 20                           35 to 37 for y(4m), 15 to 17 for y(4m+2)
1            19               21 to 28                           38, 39, 0 for y(4m), 18 to 20 for y(4m+2)
2            27               29 to 36                           1 to 3 for y(4m), 21 to 23 for y(4m+2)
===========  ===============  =================================  ========================================

The stage 1 lane is busy in 24 cycles of the frame and the stage 2 lane in 18. The stage 2 history of ensemble
e takes u(2m) at the end of cycle 24, 32 and 0 (e = 0, 1, 2), and u(2m+1) = 16 x(m-7) at the end of the last
stage 2 read of y(4m), that is cycle 37, 0 and 3. Cycles 0 to 3 belong to the next frame.

Rotator
~~~~~~~

``dpd_rotator`` shares one complex multiplier among the three ensembles. Ensemble e has a 9-bit phase
accumulator, so the rotation is exp(j 2 pi phase / 512), and an increment of 107 moves the ensemble by
107/512 of 8.192 MHz, which is exactly 1.712 MHz. The register reset values 405, 0 and 107 put the ensembles at
minus 1.712 MHz, 0 and plus 1.712 MHz.

The sine comes from a quarter-wave table S(k) = round(32767 sin(2 pi k / 512)), k = 0 to 128. With the phase
split into the quadrant (bits 8 and 7) and the index i (bits 6 to 0), the table gives

==========  ==============  ==============
quadrant    sine S          cosine C
==========  ==============  ==============
0           S(i)            S(128-i)
1           S(128-i)        -S(i)
2           -S(i)           -S(128-i)
3           -S(128-i)       S(i)
==========  ==============  ==============

Ensemble e is rotated in cycles 1 + 3e, 11 + 3e, 21 + 3e and 31 + 3e of the frame, one output of stage 2 each
(y(4m) to y(4m+3) of the samples popped in the frame before). The rotation uses the accumulator's phase, and
the accumulator then adds the increment. Both accumulators and the held increments reset to 0.

The complex multiplier is two real multipliers used in two cycles, since a rotation comes only every third
cycle. In rotation cycle T the input sample, sine and cosine are registered. The multipliers form the halves
of x_I C and x_Q S in cycle T+1 and of x_I S and x_Q C in cycle T+2, and each product is completed one cycle
later. The rounded and saturated I is loaded at the end of T+3 and Q at the end of T+4.

The rotator samples ``rot_inc0`` to ``rot_inc2`` at the end of cycle 38 and holds them for every rotation of the
next frame. No rotation falls in cycles 38 and 39. A value that first appears on ``rot_inc`` in cycle t is
therefore used from the frame that starts at or after cycle t + 2, and that frame rotates the samples popped in
the frame before it. The first pop frame that uses it is the least f with 40 f + 38 >= t.

Sum and interpolation by five
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpd_interp5`` adds the three rotated samples of one index as they leave the rotator, I in cycles 5, 8 and 11
(mod 10) of the frame and Q one cycle later. The saturated sum s(j) enters a ten-word history of I at the end
of cycles 11, 21, 31 and 1, and a history of Q one cycle later. The I history then holds s(j) to s(j-9) during
cycles 2 to 11 after its shift and the Q history during cycles 3 to 12. The five slots whose I is read in those
cycles produce z(5j) to z(5j+4).

The interpolator computes I and Q in turn with ten multipliers, one per history word, each with the
coefficient of its word for the slot's phase. The output of slot n is read in cycles 2n-4 (I) and 2n-3 (Q),
multiplied in two stages, added as two sums of five and then one sum with rounding and saturation. The I result
waits one cycle so that ``comb_i`` and ``comb_q`` load together at the end of cycle 2n. The phase of the sample
loaded at the end of an even ``frame_cycle`` c is 0, 1, 2, 3, 4 for c mod 10 = 6, 8, 0, 2, 4.

Pops and latency
~~~~~~~~~~~~~~~~

The engine pops ensemble 0, 1 and 2 in cycles 11, 19 and 27 of the frame (``pop`` is high in that cycle and the
sample register loads at its end). The samples popped in frame f produce s(4f) to s(4f+3), and

  z(5j + p) = x(n) with n = 5j + p + 28

so the pops of frame f first reach x(20f + 28), which is loaded at the end of cycle 40f + 56. From the pop edge
to that load is 45 cycles for ensemble 0, 37 for ensemble 1 and 29 for ensemble 2. A popped sample affects
x(20f + 28) to x(20f + 427), the span of the three filters. x(n) is 0 for n below 28.

Ensemble inputs
~~~~~~~~~~~~~~~

``dpd_ensemble_input`` is a four-word FIFO. At each edge a transfer stores the input word, and a pop moves the
oldest word into the sample register, or loads 0 when the FIFO was empty before that edge, in which case the
underflow count increments and saturates at 255. A word that arrives at the edge of an empty pop is stored and
popped a frame later. ``in_ready`` is a register that is high when the FIFO holds fewer than four words after
that edge. It is low during reset and rises at the end of cycle 0, so a source transfers its first word at the
end of cycle 1 at the earliest.

``underflow_clear`` comes from a ``ctrl_clk`` register, so a write of ``UNDERFLOW`` at h holds it high at
core edges h+1 and h+2. The count acts on it once, at the first edge at which it is high, and is set there to
the number of empty pops at that edge and the edge before. The count then equals the number of empty pops at
edges h and later (saturating).

Ports
~~~~~

The front end faces the rest of the block through these ports. Every module has ``clk`` and ``rst_n`` (the
synchronized core reset), and all but ``dpd_ensemble_input`` take ``frame_cycle[5:0]`` from the time base.

========================  ==========================================================================  =========
module                    port                                                                        direction
========================  ==========================================================================  =========
``dpd_ensemble_input``    ``in_valid``, ``in_i[11:0]``, ``in_q[11:0]``, ``pop``, ``underflow_clear``  in
``dpd_ensemble_input``    ``in_ready``, ``sample_i[11:0]``, ``sample_q[11:0]``,                       out
                          ``underflow_count[7:0]``
``dpd_halfband_engine``   ``sample0_i[11:0]``, ``sample0_q[11:0]`` and the same for 1 and 2           in
``dpd_halfband_engine``   ``pop0``, ``pop1``, ``pop2``, ``stage2_i[15:0]``, ``stage2_q[15:0]``        out
``dpd_rotator``           ``stage2_i[15:0]``, ``stage2_q[15:0]``, ``rot_inc0[8:0]``,                  in
                          ``rot_inc1[8:0]``, ``rot_inc2[8:0]``
``dpd_rotator``           ``rotated_i[15:0]``, ``rotated_q[15:0]``                                    out
``dpd_interp5``           ``rotated_i[15:0]``, ``rotated_q[15:0]``                                    in
``dpd_interp5``           ``comb_i[15:0]``, ``comb_q[15:0]`` (E0)                                     out
========================  ==========================================================================  =========

``stage2_i`` and ``stage2_q`` carry the stage 2 output selected for the rotator in each rotation cycle.
``rotated_i`` and ``rotated_q`` are the rotator's output registers, loaded three and four cycles after the
rotation cycle.

Model
~~~~~

``model/frontend.py`` is the bit-exact and cycle-exact reference of these units. ``FrontEnd.step_frame`` takes
the three samples popped in frame f and the increments on ``rot_inc`` in cycle 40f + 38, and returns x(n) for
n = 20(f + 1) to 20(f + 1) + 19, the samples loaded into E0 during frame f + 1. ``EnsembleInput`` steps one FIFO a
cycle.
