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

Flow figures come from runs `place-04`, `cts-04` and `groute-04` on commit `c77cca7` (RTL and netlist of `9b4758e`); bench,
coverage and mutant figures from commit `020ac76`; the netlist checks from sign-off runs of single groups on the
`route-01` clock-tree database of the same netlist. Each run is recorded in `runs/`. The design is **not signed off**: it
is placed with clock trees and globally routed, and has no detailed routing or GDS yet. The RTL is frozen at `9b4758e`, with the
outline below (`doc/specification.rst`, RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | WNS +0.001 ns, TNS 0 at global route after repair (+0.044 ns after the tree with placement parasitics; 5% OCV, 0.37 ns uncertainty) | `groute-04` |
| control clock | 40.96 MHz | WNS +3.548 ns after the tree | `cts-04` |
| feedback clock | 40.96 MHz, asynchronous | WNS +11.569 ns after the tree | `cts-04` |
| hold at ff_n40C_1v95 | no violation | +0.036 ns after the tree, +0.031 ns at global route | `cts-04`, `groute-04` |
| routing | met1 to met4, no overflow | global route: no overflow, 45.6% of the derated capacity | `groute-04` |
| clock slew at tt | at most 150 ps at register clock pins | one pin at 161 ps (placement estimate) | `cts-04`, `check-clocks` |
| DAC throughput | 2 cycles a sample | 2.000 | bench `test=workload` |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | bench `test=workload` |
| predistorter latency | at most 14 core cycles | 12 | `make latency` |
| DAC output during table updates | equals the reference model cycle for cycle | equal in all 11 runs | bench |
| starting utilization | 48% | 48.23% | `place-04`, `check-utilization` |
| outline | 1.5 : 1, fixed at RTL freeze | 2,178.0 x 1,452.0 um (3.162 mm2), unturned rows | `place-04` |
| cells | about 36,000 (estimate); 72,000 planned in the limits file | 105,332 synthesized, 128,359 placed | `place-04` |
| no unknown control output after reset | four-state simulation | none in 700 cycles, two input sets | `make reset-x` |
| scan | eight chains, full scan | 7,510 flops in chains of 1,176/1,177 (core), 227 (ctrl), 224 (fb); flush passes on the `route-01` netlist | `make scan-sim` |
| gate-level runs, equivalence | sign-off | gatesim 22 of 22, equiv and rtl pass, crossings and structure pass | sign-off groups on `route-01` |
| static IR drop | within 3% per rail | not run (an estimate is in `doc/floorplan.rst`) | |
| 512x32 views | none read by any stage | none found | `check-no-512` |
| coverage | 90% lines and branches | 99.9% lines, 98.4% branches | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | caught at the bars; four survivors that the ports cannot show, listed in `doc/verification.rst` | `signoff --only mutants` |

Open:
- Global routing of `place-04` converges with no overflow (`groute-04`), which closes review row 9, and repair
  there brings `core_clk` setup from -1.204 ns back to +0.001 ns. The stage then stops in its antenna repair:
  eight of 4,195 diodes fail legalization (DPL-0036), so detailed routing has not started.
- Detailed routing, antenna repair, fill, GDS, the hand-off views, and the full `make signoff` with its
  pending list. The scripts for all of them are in place (`make signoff`), and the views and own checks ran on
  the clock-tree trial only.
- Clock skew after the long clock wires were buffered: 1.42 ns of `core_clk` register skew at tt before
  routing; sign-off's port-register arrival check is still to be run.
- The cell count is about three times the plan's 36,000 estimate at every tap count (`doc/specification.rst`,
  Size and tap count); three taps are kept.
- CI takes about 36 minutes against an aim of 20, most of it in timing-driven placement.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's own tests, the bench,
coverage and mutants under the sign-off command, the four-state reset simulation and the latency check, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees and timing repair, global routing with repair and antennas, detailed routing with fill and extraction, the final database and GDS |
| `make views` | hand-off views in `build/maroon_dpd/views/`: GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode |
| `make signoff` | every stage to GDS, the views, `signoff run signoff/maroon_dpd.toml`, and the own checks: `scan-sim`, `reset-x`, `latency`, `check-utilization`, `check-clocks`, `check-floorplan`, `check-no-512-all` |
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
| `tests/scan/`, `tests/reset/`, `tests/latency/` | scan shift simulation, four-state reset simulation, predistorter latency |
| `mk/` | make targets of the own checks and the hand-off views |
| `constraints/` | one SDC per mode |
| `flow/` | kit set-up, synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing, views and checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review, verification plan |
| `runs/` | run table and run records |
