Both resets are active low. Each asserts asynchronously and is released through a two-stage synchronizer
(``dpd_reset_sync``) in every domain that it clears, except the FIFO read side, which sees ``fb_rst_n``
through two ``core_clk`` registers. A fall of ``fb_rst_n`` in core cycle t is seen in the core domain from
cycle t+2. With ``test_mode`` high the synchronizers are bypassed and the reset pins act directly, so a tester
controls reset in capture. While it shifts, the tester holds both resets released, and the shift constraints
hold them high.

======================  ===============================================================================
reset                   what it clears
======================  ===============================================================================
``rst_n``               the core and control domains: time base, every pipeline, the engine, the
                        registers, the FIFO read side; and, synchronized into ``fb_clk``, the input
                        registers and FIFO write pointer. The tables are written again by the
                        initialization.
``fb_rst_n``            the ``fb_clk`` domain: input registers and FIFO write pointer; and, from cycle
                        t+2 in the core domain, the FIFO read side. A running capture ends with
                        ``FB_RESET``. The forward path, the tables and the registers are untouched.
======================  ===============================================================================

Neither reset clears the FIFO words.

Minimum length. A reset must stay low for at least 100 ns, four cycles of ``ctrl_clk`` and ``fb_clk`` and
eight of ``core_clk``. That covers the two-stage synchronizer of the slowest clock it clears and the two-stage
synchronizer that carries it across the FIFO. ``core_clk`` and ``ctrl_clk`` must run while ``rst_n`` is low.
``fb_clk`` may be stopped.

No port accepts a transfer while the logic behind it is in reset. ``ens*_ready``, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low from the assertion of ``rst_n`` until its synchronizer in that
domain has released. ``dac_valid``, ``dac_i`` and ``dac_q`` are low during the core reset. ``irq``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low during the control reset, and a transfer in flight at the reset
is lost. Both domains release within three ``ctrl_clk`` edges of ``rst_n`` rising, and an access in the first
cycle after that is served. A command or table access in the 512 cycles of the table initialization answers
SLVERR.
