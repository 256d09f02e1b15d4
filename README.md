# Maroon-DPD

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power
amplifier. It takes three 12-bit I/Q ensembles at 2.048 Msps, interpolates each by four, turns each to its
block offset (1.712 MHz apart), sums them, interpolates the sum by five to 40.96 Msps, and predistorts it
through per-tap gain tables before a 14-bit DAC. An adaptation engine captures 256-sample snapshots of the
predistorter input and the observed amplifier output, finds the loop delay by sign-bit correlation and
updates the tables by LMS while the forward path keeps reading them. Control is AXI4-Lite. The block is
built flat on sky130 (sky130_fd_sc_hd) at 81.92 MHz with eight 256x32 SRAM macros (three taps), after the
512x32 macro was withdrawn.

Routed layout of `signoff-04` (`runs/layout_routed.png`):

![routed layout](runs/layout_routed.png)

Routing demand over capacity at global route (`runs/congestion_global.png`, `signoff-04`; black none, green three
quarters, red full, macros grey):

![global-route congestion](runs/congestion_global.png)

## Status

The design is **not signed off**. The figures in the table come from run `signoff-04` (`runs/signoff-04.rst`):
`make signoff` in a clean clone of `976fcb7`, whose stages through the fill of the detailed route were taken,
unchanged by their input digests, from a `make signoff` of `6c48bb4` in a clean clone with an empty `build/`.
It is the first full run of the RTL fix in the AXI slave (`4beecfa`) and of the port band, the clock trees of
`cts-05` and the antenna buffers of `band-01`. The sign-off command passes 26 checks, among them DRC, LVS,
routing, equivalence, RTL against the final netlist, gate-level simulation, coverage, mutants, crossings,
power and IR drop. No net is over an antenna ratio and every port register is within its skew limit; the
`antenna` and `clocks` checks failed there only on their stale rows in `signoff/pending`, removed since. The
detailed route and the ECO route end with no violation in the router's count. Open: `slack` (2 endpoints), `electrical` (slew and capacitance on nets that the ECO
routed again) and two register clock pins at tt under `clocks`, each with its row in `signoff/pending`.
`signoff-05` (`runs/signoff-05.rst`) ran the sign-off command and the own checks again at `fe848c3`, with the
hand-off views committed and `signoff/pending` renewed, on the same build: `SIGNOFF OPEN` (28 passed, the
committed views equal to the build's; open: slack, clocks, electrical), and the release bars fail on those
open items and on the planted fault of `check-clocks`. Release 1.0 (`doc/release-1.0.rst`) is therefore not signed off. Later commits change documents, run
records and the planted input of the `check-clocks` fault (`tests/faults/weak_clock_buffer.tcl`), which the
release run found too weak; no stage input.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | setup -0.242 ns at sign-off on 2 of 15,319 endpoints (5% OCV, 0.37 ns uncertainty), worst in `u_interp5` | `signoff-04` |
| control clock | 40.96 MHz | setup WNS +2.909 ns (flow extraction after the ECO) | `signoff-04` |
| feedback clock | 40.96 MHz, asynchronous | setup WNS +11.694 ns (flow extraction after the ECO) | `signoff-04` |
| hold at ff_n40C_1v95 | no violation | +0.076 ns at sign-off | `signoff-04` |
| routing | met1 to met4 | 0 violations at sign-off and in the router's count, DRC clean (sky130A_mr.drc), LVS clean; 3,411,271 um of wire, 794,083 vias | `signoff-04` |
| antennas | no violation | none at sign-off (51 nets after the ECO route, 0 after two rounds of diodes) | `signoff-04` |
| clock slew at tt | at most 150 ps at every clock pin | 2 of 7,510 register pins over: `u_fb_capture.input_q[7]` (`fb_clk`) 238.6 ps, `u_rotator.advance[0]` (`core_clk`) 163.3 ps | `signoff-04`, `check-clocks` |
| port register skew | 0.5 ns (func), 1.2 ns (shift) | passes at every corner, 0.347 ns at most | `signoff-04` |
| slew and capacitance | Liberty and SDC limits | 114 pins over 1.0 ns of slew at ss (worst 4.968 ns on a net that the ECO route detoured), 6 pins over capacitance (worst 501.1 fF against 353.4 fF) | `signoff-04` |
| DAC throughput | 2 cycles a sample | 2.000 | `signoff-04` (bench) |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | `signoff-04` (bench) |
| predistorter latency | at most 14 core cycles | 12 | `make latency` in `signoff-04` |
| DAC output during table updates | equals the reference model cycle for cycle | equal in every run of the bench | `signoff-04` (bench) |
| starting utilization | 48% | 48.14% of the free area; 56.47% with the final cell area | `check-utilization` in `signoff-04` |
| outline | 1.5 : 1, fixed at RTL freeze, at most 3,162,457 um2 | 2,178.0 x 1,452.0 um (3,162,456 um2), unturned rows | `signoff-04` |
| cells | 105,000 planned (the first synthesis at three taps), at most 1.5 times that | 105,666 synthesized, 128,144 placed | `signoff-04` |
| power | on the workload | 146.2 mW (60.7 mW in the SRAMs) | `signoff-04` |
| static IR drop | within 3% per rail | 0.043% (0.77 mV) | `signoff-04` |
| no unknown control output after reset | four-state simulation | none in 1,400 samples after reset, two input sets, 82 output bits | `make reset-x` in `signoff-04` |
| scan | eight chains, full scan | 7,510 flops in chains of 1,176/1,177 (core), 227 (ctrl), 224 (fb); all eight flush on the final netlist (126 s) | `make scan-sim` in `signoff-04` |
| gate-level runs, equivalence | sign-off | gatesim 24 of 24, equiv and rtl pass, crossings and structure pass | `signoff-04` |
| 512x32 views | none read by any stage | none in the kit set-up, the stage logs, the final views or the sign-off files | `check-no-512-all` in `signoff-05` |
| coverage | 90% lines and branches | 100.0% lines, 99.7% branches with the extra bench; 99.9% and 98.5% by the design's own bench alone | `signoff-04` |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 85.0%; survivors that the ports cannot show, listed in `doc/verification.rst` | `signoff-04` |

Open (with their rows in `signoff/pending`):
- Setup: one ECO round repairs on the global-route estimates of the nets that it routes again, and the
  extraction of its route reads the worst path 0.26 ns worse; a second round on that extraction is not in the
  flow.
- Slew and capacitance: the worst pins are on nets that the ECO route detoured below the AXI gap (a
  `nor2_1` net of 71 um span from 21 fF to 170 fF) and behind a `clkbuf_1` that the ECO's `repair_design` put
  in; the ECO's incremental global route runs five congestion iterations, since fifty ran for over 50 minutes.
- Two register clock pins over 150 ps at tt.
- After routing the `ctrl_clk` tree arrives 0.261 ns after `core_clk`'s mean at ss and 0.020 ns before it at
  ff (`check-clocks`); port-register skew passes.
- The port-1 ties of the tap 2 banks stand about 400 um from their pins, since no row lies beside the
  macros' east side (`doc/design_review.rst`, row 10).
- CI takes about 28 minutes against an aim of 20 (about 1,670 s for `.ci/run` on a clean clone of `ef86942` with an empty HOME, 9 passed, 0 failed), most of it in timing-driven placement (1,376 s).

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's own tests, the bench,
coverage and mutants under the sign-off command, the four-state reset simulation and the latency check, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | clock trees and timing repair (function, then hold in shift), global routing and antennas, detailed routing with fill and extraction, the ECO on the routed database (slew, capacitance, setup and hold repair, route, antenna rounds), the final database and GDS |
| `make port-distance` | the distance from each port's pin to the cells of its net, largest per edge, `build/maroon_dpd/reports/port_distance.txt` (`PORT_DB=` another database) |
| `make congestion` | the congestion picture of the global route, `build/maroon_dpd/reports/congestion.png` |
| `make views` | hand-off views in `build/maroon_dpd/views/`: GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, each checked before it is copied there |
| `make views-commit`, `make check-views` | copy the LEF, the Liberty files and the SDCs to `views/` for integration; check a finished set again (`VIEWS_DIR=views` for the committed one) |
| `make signoff` | every stage to GDS, the views, `signoff run signoff/maroon_dpd.toml` (on 10 cores; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own checks `scan-sim`, `reset-x`, `latency`, `check-utilization`, `check-clocks`, `check-floorplan`, `check-no-512-all`, and the port-distance report; about four and a half hours from a clean checkout by the stage times of `signoff-04` (placement 26 minutes, detailed routing 73, the ECO with its route and antenna rounds 59 on ten threads, the sign-off command about 25) |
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
