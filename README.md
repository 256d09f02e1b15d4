# Maroon-DPD

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power
amplifier. It takes three 12-bit I/Q ensembles at 2.048 Msps, interpolates each by four, turns each to its
block offset (1.712 MHz apart), sums them, interpolates the sum by five to 40.96 Msps, and predistorts it
through per-tap gain tables before a 14-bit DAC. An adaptation engine captures 256-sample snapshots of the
predistorter input and the observed amplifier output, finds the loop delay by sign-bit correlation and
updates the tables by LMS while the forward path keeps reading them. Control is AXI4-Lite. The block is
built flat on sky130 (sky130_fd_sc_hd) at 81.92 MHz with eight 256x32 SRAM macros (three taps), after the
512x32 macro was withdrawn.

Routed layout of `signoff-08` (`runs/layout_routed.png`):

![routed layout](runs/layout_routed.png)

Routing demand over capacity at global route (`runs/congestion_global.png`; the global route of `signoff-06`,
which `signoff-08` took as built; black none, green three quarters, red full, macros grey):

![global-route congestion](runs/congestion_global.png)

## Status

The design is **not signed off**: one class, `electrical`, stays open under its row in `signoff/pending`
(6 slew pins at ss on one net, worst 1.271 ns against 1.0 ns; tt and ff pass, capacitance passes).
The figures in the table come from run `signoff-08` (`runs/signoff-08.rst`): `make signoff` in a clean clone
of `344b134` (the ECO's slew repair on the extracted wires, `runs/eco-04.rst`) on a copy of the build of
`signoff-06`, whose stages through the fill it took as built by their input digests, stopped once the views
were built; then, at `0b7b52f` (those views committed, `signoff/pending` renewed), `make signoff
SIGNOFF_ARGS=--record` in a clean clone on the same build: `SIGNOFF OPEN` (29 passed; open: electrical) and `make signoff` 11 passed, 0 failed.
The release bars at `8768c67` (that run's `runs/signoff.csv` committed) on the same build fail on
`electrical` alone (30 passed, 13 of 13 planted faults caught, `record` 17 of 17). Later commits change
documents only.

Closed since `signoff-06`: the capacitance pins (2 to 0) and all but 6 of the 94 slew pins at ss. Setup and
hold, clock trees and port-register skew, antennas, the router's count, DRC, LVS, equivalence, RTL against
the final netlist, gate-level simulation, coverage, mutants, crossings, power and IR drop pass at sign-off.
Open: `electrical` at ss, the six loads of one net (`net15346`) that runs from the port band at the top of
the AXI gap to the channel below it. The class has had three full ECO forms (`signoff-04`, `signoff-06`,
`signoff-08`: 114, 94 and 6 pins over) and stays open with this best figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | setup +0.111 ns at sign-off (5% OCV, 0.37 ns uncertainty) | `signoff-08` |
| control clock | 40.96 MHz | setup WNS +3.257 ns (flow extraction after the ECO) | `signoff-08` |
| feedback clock | 40.96 MHz, asynchronous | setup WNS +11.849 ns (flow extraction after the ECO) | `signoff-08` |
| hold at ff_n40C_1v95 | no violation | +0.070 ns at sign-off | `signoff-08` |
| routing | met1 to met4 | 0 violations at sign-off and in the router's count, DRC clean (sky130A_mr.drc), LVS clean; 3,403,331 um of wire, 795,347 vias | `signoff-08` |
| antennas | no violation | none at sign-off (54 nets after the first ECO route, 6 after the second, 0 after the diode rounds) | `signoff-08` |
| clock slew at tt | at most 150 ps at every clock pin | 113.6 ps at most over 7,510 register pins (`u_rotator.direct[14]`); `check-clocks` passes at every corner in both modes | `signoff-08`, `check-clocks` |
| port register skew | 0.5 ns (func), 1.2 ns (shift) | passes at every corner, 0.267 ns at most (`ctrl_clk` at ss) | `signoff-08` |
| slew and capacitance | Liberty and SDC limits | 6 pins over 1.0 ns of slew at ss, all on `net15346` (worst `_184532_/B` 1.271 ns); no pin over capacitance; tt and ff pass | `signoff-08` |
| DAC throughput | 2 cycles a sample | 2.000 | `signoff-08` (bench) |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | `signoff-08` (bench) |
| predistorter latency | at most 14 core cycles | 12 | `make latency` in `signoff-08` |
| DAC output during table updates | equals the reference model cycle for cycle | equal in every run of the bench | `signoff-08` (bench) |
| starting utilization | 48% | 48.14% of the free area; 56.55% with the final cell area | `check-utilization` in `signoff-08` |
| outline | 1.5 : 1, fixed at RTL freeze, at most 3,162,457 um2 | 2,178.0 x 1,452.0 um (3,162,456 um2), unturned rows | `signoff-08` |
| cells | 105,000 planned (the first synthesis at three taps), at most 1.5 times that | 105,666 synthesized, 128,144 placed | `signoff-08` |
| power | on the workload | 146.4 mW (60.7 mW in the SRAMs) | `signoff-08` |
| static IR drop | within 3% per rail | 0.043% (0.77 mV) | `signoff-08` |
| no unknown control output after reset | four-state simulation | none in 1,400 samples after reset, two input sets, 82 output bits | `make reset-x` in `signoff-08` |
| scan | eight chains, full scan | 7,510 flops in chains of 1,176/1,177 (core), 227 (ctrl), 224 (fb); all eight flush on the final netlist (162 s) | `make scan-sim` in `signoff-08` |
| gate-level runs, equivalence | sign-off | gatesim 24 of 24, equiv and rtl pass, crossings and structure pass | `signoff-08` |
| 512x32 views | none read by any stage | none in the kit set-up, the stage logs, the final views or the sign-off files | `check-no-512-all` in `signoff-08` |
| coverage | 90% lines and branches | 100.0% lines, 99.7% branches with the extra bench; 99.9% and 98.5% by the design's own bench alone | `signoff-08` |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 85.0%; survivors that the ports cannot show, listed in `doc/verification.rst` | `signoff-08` |

Open (with its row in `signoff/pending`):
- Slew at ss: 6 pins over 1.0 ns, all loads of `net15346` (worst `_184532_/B` 1.271 ns). The net runs from
  `wire15347`, a `buf_16` of the placement in the port band at the top of the rowless AXI gap, to five gates
  and a diode about 450 um below; the ECO's slew repair split it with a second `buf_16` halfway, which the
  legalization put at the gap's foot. The slew repair on the extracted wires, box guides for detoured nets
  and new buffer nets, and no `clkbuf_1` or `buf_1` in the ECO's repairs (`runs/eco-04.rst`) took the class
  from 94 slew and 2 capacitance pins to these 6. Three full ECO forms have not closed it; the next step is a
  buffer at the gap's foot for each cluster of the net's loads (not tried).

Not failing, but noted:
- After routing the `ctrl_clk` tree arrives 0.488 ns after `core_clk`'s mean at ss and 0.046 ns after it at
  ff (sign-off's mean register arrivals, 4.640 against 4.152 ns and 1.602 against 1.556 ns); the tree stage printed +0.025 and -0.089 ns on placement parasitics. Port-register
  skew passes, and so does setup on the crossing paths.
- The two ECO routes now take 2 h 43 min on ten threads (56 min in `signoff-06`), since the rounds rewire
  more nets and the antenna rounds rerun the router's later passes slowly.
- At ss the `ctrl_clk` port's net has 0.964 ns of slew against the 1.0 ns limit (`check-clocks`).
- The port-1 ties of the tap 2 banks stand about 400 um from their pins, since no row lies beside the
  macros' east side (`doc/design_review.rst`, row 10).
- CI takes about 27 minutes against an aim of 20 (1,589 s for `.ci/run` on a clean clone of `01d07d5` with an empty HOME, 9 passed, 0 failed), most of it in timing-driven placement (1,297 s).

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's own tests, the bench,
coverage and mutants under the sign-off command, the four-state reset simulation and the latency check, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | clock trees and timing repair (function, then hold in shift), global routing and antennas, detailed routing with fill and extraction, the ECO on the routed database in two rounds (slew, capacitance, setup and hold repair, route, antenna rounds; the second on the first one's extraction), the final database and GDS |
| `make port-distance` | the distance from each port's pin to the cells of its net, largest per edge, `build/maroon_dpd/reports/port_distance.txt` (`PORT_DB=` another database) |
| `make congestion` | the congestion picture of the global route, `build/maroon_dpd/reports/congestion.png` |
| `make views` | hand-off views in `build/maroon_dpd/views/`: GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, each checked before it is copied there |
| `make views-commit`, `make check-views` | copy the LEF, the Liberty files and the SDCs to `views/` for integration; check a finished set again (`VIEWS_DIR=views` for the committed one) |
| `make signoff` | every stage to GDS, the views, `signoff run signoff/maroon_dpd.toml` (on 10 cores; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own checks `scan-sim`, `reset-x`, `latency`, `check-utilization`, `check-clocks`, `check-floorplan`, `check-no-512-all`, and the port-distance report; about six hours from a clean checkout by the stage times of `signoff-04`, `signoff-06` and `signoff-08` (placement 26 minutes, detailed routing 51 to 73, the two ECO rounds with their routes and antenna rounds 168 on ten threads, the sign-off command about 25) |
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
