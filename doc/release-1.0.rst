Release notes, version 1.0
==========================

Version 1.0 of ``maroon_dpd`` is the commit that holds these notes. It is **not signed off**: the sign-off
command ends in ``SIGNOFF OPEN`` (29 passed), with slew at the slow corner still open under
``signoff/pending`` (below), and the release bars (``signoff run signoff/maroon_dpd.toml --release``), under
which nothing may be open, therefore fail on that class alone (30 passed, every planted fault caught,
``runs/signoff-08.rst``). It is delivered so that chip integration can start from views of a
routed, DRC- and LVS-clean block in the frozen outline that meets setup and hold at every corner, knowing
what is still open.

Figures
-------

The figures come from ``signoff-08`` (``runs/signoff-08.rst``): ``make signoff`` of ``344b134`` (two ECO
rounds with slew repair on the extracted wires) on a copy of the build of ``signoff-06``, whose stages
through the fill it took as built, and the sign-off command and own checks with ``--record`` at ``0b7b52f``
(views committed), each in a clean clone.

=====================================  ================================================================
item                                   figure
=====================================  ================================================================
outline                                2,178.0 x 1,452.0 um, eight 256x32 SRAM macros, no 512x32 instance
core clock at ss_100C_1v60             81.92 MHz target; setup +0.111 ns
hold at ff_n40C_1v95                   +0.070 ns
clock trees                            every register clock pin at most 113.6 ps at tt; port registers
                                       within 0.267 ns of their clock's mean arrival
routing                                met1 to met4; DRC and LVS clean; 0 violations in the router's count
antennas                               none over a ratio
power on the workload                  146.4 mW, of it 60.7 mW in the SRAMs
static IR drop                         0.043% (0.77 mV)
predistorter latency                   12 core cycles (limit 14)
throughput                             2 cycles a DAC sample, 40 cycles an ensemble sample
scan                                   eight chains, 7,510 flops, all flush on the final netlist
verification                           bench 17 of 17, gate-level 24 of 24, coverage 100.0% lines and
                                       99.7% branches, mutants 96.7% and 85.0%
=====================================  ================================================================

Delivered views
---------------

- ``views/maroon_dpd.lef``: abstract LEF, pins on met2 (north) and met3 (west, east), supply pins on the
  met5 straps, obstructions over all other metal.
- ``views/maroon_dpd_ss_100C_1v60.lib``, ``views/maroon_dpd_tt_025C_1v80.lib``,
  ``views/maroon_dpd_ff_n40C_1v95.lib``: timing models, one session a corner.
- ``views/maroon_dpd_func.sdc``, ``views/maroon_dpd_shift.sdc``: the constraints of each mode.
- Built by ``make views`` into ``build/maroon_dpd/views/`` and named with their checksums in its
  ``README.txt``: the GDS, the final netlist with scan (``maroon_dpd.v``) and with supplies
  (``maroon_dpd_power.v``), and the SPEF of each corner.
- ``flow/kit_setup.py``: the kit set-up that applies the memory release (deletes every 512x32 view and
  repoints the leaf cells).

The committed views are those of ``signoff-08``; the sign-off command's ``rebuilt`` check compares them with
the views of the build that it judges, and found them equal in ``signoff-08``. ``doc/integration.rst`` gives the pin plan, clocks, port budgets, resets, scan, supplies and
keep-outs.

Known limits
------------

Open under ``signoff/pending``:

- Slew at ss_100C_1v60: 6 pins over 1 ns in each mode (worst 1.271 ns), all loads of one net that runs from
  a placement buffer at the top of the AXI gap to the channel below it. tt and ff pass; no pin is over
  capacitance.

Other limits:

- After routing the ``ctrl_clk`` tree arrives 0.488 ns after ``core_clk``'s mean at ss and 0.046 ns after it
  at ff; every path between the two clocks meets setup and hold, and the chip must hold the two ports' skew
  as ``doc/integration.rst`` (Clocks) gives it.
- The port-1 ties of the tap 2 banks stand about 400 um from their pins (``doc/design_review.rst``, row 10).
- CI runs for about 27 minutes, most of it in timing-driven placement.
- The verification plan's items not covered (``doc/verification.rst``, Not covered): the extra bench's runs
  are judged in CI only through coverage and mutants; metastability is not simulated; ``bready`` and
  ``rready`` are never low while a channel is idle, and no valid is withdrawn; resets shorter than the
  minimum length and ``rst_n`` with ``core_clk`` stopped; ``scan_en``, ``test_mode`` and ``scan_in`` stay low
  in the bench, and ``scan_out`` is checked only by the scan shift simulation; ``TAPS`` other than 3; outputs
  are sampled once a cycle.
- The surviving mutants that the ports cannot show are listed in ``doc/verification.rst``.
