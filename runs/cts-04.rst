cts-04: clock trees on place-04
===============================

Commit ``c77cca7`` with the clock-tree stage at 14 threads, on the ``place-04`` database, 223 s.

Change from ``route-01``
-------------------------

In ``route-01`` 106 register clock pins were over the 150 ps clock slew that sign-off allows at the typical
corner. A look at the worst nets showed the cause. The leaf buffer of one gated correlator branch stood at
(1056, 1242) um and drove 17 flops at x = 508 to 535 um, over 0.117 pF of wire, and the two snapshot macros'
``clk0`` pins hung on one buffer 900 um away. The stage now buffers every clock wire longer than 200 um after
the tree is built::

    [WARNING RSZ-0065] max wire length less than 3160u increases wire delays.
    [INFO RSZ-0047] Found 62 long wires.
    [INFO RSZ-0048] Inserted 142 buffers in 62 nets.

Figures
-------

Placement parasitics, both corners loaded in the stage, after timing repair (39 hold buffers, 8 cells resized
for setup). The ``ctrl_clk`` root was delayed by 18 ``clkbuf_2`` cells, from a mean arrival of 2.438 ns to
6.471 ns against 6.208 ns for ``core_clk`` at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ss (ns)
     - hold WNS ss (ns)
     - setup WNS ff (ns)
     - hold WNS ff (ns)
   * - core_clk
     - +0.044
     - +0.389
     - +3.679
     - +0.042
   * - ctrl_clk
     - +3.548
     - +0.323
     - +9.033
     - +0.036
   * - fb_clk
     - +11.569
     - +0.267
     - +13.338
     - +0.055

The clock-tree check (``make check-clocks-func-tt_025C_1v80`` on this database with placement parasitics)
gave, at tt_025C_1v80:

.. list-table::
   :header-rows: 1

   * - clock
     - register arrival min, mean, max (ns)
     - skew (ns)
     - worst register clock slew (ns)
     - pins over 150 ps
   * - core_clk
     - 2.674, 3.464, 4.094
     - 1.420
     - 0.161
     - 1 (was 84 in ``route-01``)
   * - ctrl_clk
     - 3.519, 3.547, 3.587
     - 0.068
     - 0.079
     - 0 (was 14)
   * - fb_clk
     - 1.476, 1.541, 1.619
     - 0.143
     - 0.103
     - 0 (was 1)

The wire buffers cost insertion delay and skew: the ``core_clk`` mean arrival at ss rose from 4.135 ns in
``route-01`` to 6.208 ns, and the register skew at tt is 1.42 ns. Timing repair closes setup and hold with that
skew, but sign-off also holds the port registers to within 300 ps of the mean arrival, and the ``ctrl_clk``
port drives its delay chain over 480 ps of slew. Both are still to be judged on the routed database. The one
register over 150 ps (``u_adapt_engine.g_tap[0].step_i[10]``, 161 ps) is an estimate before routing.
