# Maroon-DPD

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power
amplifier. It takes three 12-bit I/Q ensembles at 2.048 Msps, interpolates each by four, turns each to its
block offset (1.712 MHz apart), sums them, interpolates the sum by five to 40.96 Msps, and predistorts it
through per-tap gain tables before a 14-bit DAC. An adaptation engine captures 256-sample snapshots of the
predistorter input and the observed amplifier output, finds the loop delay by sign-bit correlation and
updates the tables by LMS while the forward path keeps reading them. Control is AXI4-Lite. The block is
built flat on sky130 (sky130_fd_sc_hd) at 81.92 MHz with eight 256x32 SRAM macros (three taps), after the
512x32 macro was withdrawn.

![placed layout](runs/layout_placed.png)

## Status

Flow figures come from run `place-03` on commit `9b4758e`; bench, coverage and mutant figures from commit
`020ac76`. Each run is recorded in `runs/`. The design is **not signed off**: it is placed, with ideal clocks,
and has no clock tree, routing or GDS yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | placed WNS +0.283 ns, TNS 0 (ideal clocks, 5% OCV, 0.37 ns uncertainty) | `place-03` |
| control clock | 40.96 MHz | placed WNS +4.877 ns | `place-03` |
| feedback clock | 40.96 MHz, asynchronous | placed WNS +13.131 ns | `place-03` |
| hold at ff_n40C_1v95 | no violation | +0.275 ns (placed, ideal clocks) | `place-03` |
| DAC throughput | 2 cycles a sample | 2.000 | bench `test=workload` |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | bench `test=workload` |
| predistorter latency | at most 14 core cycles | 12 (pipeline of the specification, compared cycle by cycle with the model) | bench, all runs |
| DAC output during table updates | equals the reference model cycle for cycle | equal in all 11 runs | bench |
| starting utilization | 48% | 48.23% | `place-03` |
| outline | 1.5 : 1 | 2,178.0 x 1,452.0 um, unturned rows | `place-03` |
| cells | about 36,000 placed (estimate); 72,000 planned in the limits file | 105,332 synthesized, 128,414 placed | `place-03` |
| static IR drop | within 3% per rail | not run (an estimate is in `doc/floorplan.rst`) | |
| 512x32 views | none read by any stage | none found (own check) | `check-no-512` |
| coverage | 90% lines and branches | 99.9% lines, 98.4% branches | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | caught at the bars; four survivors that the ports cannot show, listed in `doc/verification.rst` | `signoff --only mutants` |

Open:
- Global routing does not converge (`route-01`): the north row of macros leaves only the 90 um AXI gap for
  everything between the AXI pins and the channel, so the floorplan needs a wider gap or a second one (review
  row 9). The clock-tree stage runs and closes setup and hold at both corners, but 106 register clock pins are
  over the 150 ps clock slew limit at the typical corner.
- Routing, antenna repair, GDS, the hand-off views (LEF, Liberty, netlist, SPEF, SDC), the full
  `signoff run` and every check that needs a routed database (gatesim, equivalence, crossings, power, IR, DRC, LVS).
- The scan shift simulation and the four-state reset simulation. Icarus cannot elaborate the kit's 256x32
  macro model, so the four-state run needs a way round that.
- The cell count is about three times the plan's 36,000 estimate at every tap count (`doc/specification.rst`,
  Size and tap count); three taps are kept.
- CI takes about 32 minutes against an aim of 20, most of it in timing-driven placement.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's own tests, the bench,
coverage and mutants under the sign-off command, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
| `make cts`, `make route`, `make finish` | clock trees and timing repair, routing, the final database and GDS (routing does not converge yet) |
| `make bench` | `signoff run signoff/maroon_dpd.toml --only lock,design,bench` |
| `make mutants` | coverage and mutants under the sign-off command |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make ci` | every check above |

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys,
OpenROAD, KLayout, Verilator, Icarus, Python 3 with numpy and pytest, and the sky130A kit under
`$PDK_ROOT`. `make` builds everything from the checkout; `build/` holds every result and is not committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `maroon_dpd` |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, filter design, case generator |
| `tests/cases/` | generated bench cases (`model/gen_cases.py`) |
| `constraints/` | one SDC per mode |
| `flow/` | kit set-up, synthesis, scan, floorplan, power grid, placement and checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review, verification plan |
| `runs/` | run table and run records |
