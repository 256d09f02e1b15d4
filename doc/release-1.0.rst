Release notes, version 1.0
==========================

Version 1.0 of ``maroon_dpd`` is commit ``1d27736``. It is **not signed off from a clean checkout**.
``make signoff`` passed at that commit only in clean clones on copies of a long-lived build (Release run,
below). From an empty ``build/`` it ended in ``SIGNOFF FAIL`` on two planted faults, although every stage
gave the figures below and the layout passed every design check (``runs/release-1.0-empty.rst``):

- The fault ``final_netlist_names_512x32`` listed the stage logs of the one-round ECO (``7_eco``,
  ``7_eco_route``), which the two-round flow no longer writes. The long-lived build still held them from
  older runs, so the entry passed there while reading stale logs.
- The machine had no pytest, which the fault ``lms_step_sign`` needs, and ``make signoff`` did not check
  for it before running five hours of stages.

Version 1.0.1 fixes both at their cause and is released from a ``make signoff`` run from an empty
``build/`` (``doc/release-1.0.1.rst``). The layout and the views are unchanged.

Figures
-------

The figures come from ``signoff-09`` (``runs/signoff-09.rst``): ``make finish views`` of ``d2b1c1e`` (two
ECO rounds with slew repair on the extracted wires, box guides on both nets of each split) on a copy of the
build of ``signoff-08``, whose stages through the fill it took as built, and the sign-off command and own
checks with ``--record`` at ``ca38aea`` (views committed, pending emptied), each in a clean clone.

=====================================  ================================================================
item                                   figure
=====================================  ================================================================
outline                                2,178.0 x 1,452.0 um, eight 256x32 SRAM macros, no 512x32 instance
core clock at ss_100C_1v60             81.92 MHz target; setup +0.107 ns
hold at ff_n40C_1v95                   +0.076 ns
slew and capacitance                   no pin over either limit at any corner in either mode
clock trees                            every register clock pin at most 113.3 ps at tt; port registers
                                       within 0.253 ns of their clock's mean arrival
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

Release run
-----------

At ``1d27736``, in two clean clones on copies of the build of ``signoff-09`` (``runs/signoff-09.rst``,
Release 1.0), ten threads each:

- ``make signoff``: ``SIGNOFF PASS maroon_dpd: 31 passed; not applicable: lock, frozen, levels``, with
  ``record`` 17 of 17 against ``runs/signoff.csv``, and the own checks ``11 passed, 0 failed`` (33 min).
- ``signoff run signoff/maroon_dpd.toml --release``: ``SIGNOFF PASS maroon_dpd: 31 passed; not applicable:
  lock, frozen, levels``, every planted fault caught (13 of 13) and ``record`` 17 of 17 (30 min).

Both took every stage as built by its input digests: synthesis to placement were built from an empty
``build/`` at ``6c48bb4``, the clock trees to the fill at ``7a5654d``, the ECO, finish and views at
``d2b1c1e``. That build also held the logs of the one-round ECO stages of older runs, which the fault
``final_netlist_names_512x32`` read. ``make signoff`` from an empty ``build/`` at ``e7893e3`` (documents
only since ``1d27736``) ended in ``SIGNOFF FAIL`` on ``faults`` after 18,905 s, and so did ``signoff run
--release`` on that build (12 of 13 faults caught; ``runs/release-1.0-empty.rst``).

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

The committed views are those of ``signoff-09``; the sign-off command's ``rebuilt`` check compares them with
the views of the build that it judges, and found them equal in ``signoff-09``. ``doc/integration.rst`` gives the pin plan, clocks, port budgets, resets, scan, supplies and
keep-outs.

Known limits
------------

Nothing is open under ``signoff/pending``. Limits that pass but stand near their bounds, or are not covered:

- After routing the ``ctrl_clk`` tree arrives 0.419 ns after ``core_clk``'s mean at ss and 0.027 ns after it
  at ff; every path between the two clocks meets setup and hold, and the chip must hold the two ports' skew
  as ``doc/integration.rst`` (Clocks) gives it.
- Setup at ss keeps 0.107 ns and hold at ff 0.076 ns; the ``ctrl_clk`` port's net has 0.846 ns of slew at
  ss against the 1.0 ns limit.
- The rtl check is not a full proof: 1,246 of 23,713 compare points rest on 20,000 random cycles, and
  equivalence and rtl compare with ``scan_en`` and ``test_mode`` low.
- The port-1 ties of the tap 2 banks stand about 400 um from their pins (``doc/design_review.rst``, row 10).
- CI runs for 27 to 32 minutes, most of it in timing-driven placement.
- The verification plan's items not covered (``doc/verification.rst``, Not covered): the extra bench's runs
  are judged in CI only through coverage and mutants; metastability is not simulated; ``bready`` and
  ``rready`` are never low while a channel is idle, and no valid is withdrawn; resets shorter than the
  minimum length and ``rst_n`` with ``core_clk`` stopped; ``scan_en``, ``test_mode`` and ``scan_in`` stay low
  in the bench, and ``scan_out`` is checked only by the scan shift simulation; ``TAPS`` other than 3; outputs
  are sampled once a cycle.
- The surviving mutants that the ports cannot show are listed in ``doc/verification.rst``.
