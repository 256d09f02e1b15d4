groute-04: global routing of place-04
=====================================

Commit ``c77cca7`` with the routing stage split in two, on the ``cts-04`` database, 14 threads.

Global routing on met1 to met4, with the capacity of met1 derated by 45%, met2 by 35% and met3 and met4 by 10%,
converged in 70 s with no overflow on any layer, against 4,990 overflowing edges in ``route-01``::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            247223        146080           59.09%             0 /  0 /  0
    met2            286478        146195           51.03%             0 /  0 /  0
    met3            292670        121346           41.46%             0 /  0 /  0
    met4            201993         54905           27.18%             0 /  0 /  0
    Total          1028364        468526           45.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4817048 um

This closes design review row 9: with no north band and no rows in the AXI gap, only the bus crosses the north
row.

With global-route parasitics the slow corner read worse than after the tree: ``core_clk`` setup WNS -1.204 ns,
TNS -101.8 ns on 168 endpoints, the worst at ``u_adapt_engine.corr_lag_count[5]``. Electrical repair
inserted 89 buffers in 121 nets and resized 162 cells, and timing repair (145 cells resized, 10 buffers, 3
clones, 4 pin swaps) ended at WNS +0.001 ns with no failing endpoint. Hold repair at ff_n40C_1v95 added one
buffer, for a hold WNS of +0.031 ns. The incremental global route and the legalization that followed moved no
cell by more than 380 um and failed none.

Two faults of the stage script stopped the first two tries after the repair: a heat-map dump for the
congestion picture (``GUI-0072``, not populated outside the GUI) and the diode named with its pin
(``GRT-0069``). Both are fixed; the stage has no congestion picture, and the congestion report is empty
because nothing overflows.

The third try stopped in the antenna repair. ``repair_antennas`` inserted 4,195 diodes, and the legalization
inside it failed on eight of them::

    [INFO GRT-0015] Inserted 4195 diodes.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [ERROR DPL-0036] Detailed placement failed.

The repair legalizes with the default reach, which the placement stage had to widen to 500 um for the tie
cells beside the AXI gap, and the failing diodes are most likely on those same long nets at the macro pins that
face the gap. This is not yet confirmed, and the stage has not written its database. Detailed routing has not
started.
