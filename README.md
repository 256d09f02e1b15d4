# Maroon-DPD

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power
amplifier. It takes three 12-bit I/Q ensembles at 2.048 Msps, interpolates each by four, turns each to its
block offset (1.712 MHz apart), sums them, interpolates the sum by five to 40.96 Msps, and predistorts it
through per-tap gain tables before a 14-bit DAC. An adaptation engine captures 256-sample snapshots of the
predistorter input and the observed amplifier output, finds the loop delay by sign-bit correlation and
updates the tables by LMS while the forward path keeps reading them. Control is AXI4-Lite. The block is
built flat on sky130 (sky130_fd_sc_hd) at 81.92 MHz with eight 256x32 SRAM macros (three taps), after the
512x32 macro was withdrawn.

![routed layout](runs/layout_routed.png)

## Status

Flow and sign-off figures in the table come from runs `route-02` and `signoff-01` on commit `e299c02` (RTL and
netlist of `9b4758e`; placement `place-04`, clock trees `cts-04`, global route `groute-05`). Each run is
recorded in `runs/`. The design is **not signed off**: it is routed to GDS, and the first whole sign-off run
passes DRC, LVS, routing, equivalence, gate-level simulation, power and IR drop, but fails `antenna`, `slack`,
`clocks` and `electrical`. Every item of those four stands in `signoff/pending` with its figure, so a run now
ends in SIGNOFF OPEN. The RTL is frozen at `9b4758e`, with the outline below (`doc/specification.rst`, RTL
freeze).

Since then (commits `b50876b` to `c5b3b73`) the flow buffers every signal port, buffers clock wires every
300 um instead of 200 um, repairs hold in scan shift, and the shift SDC holds both resets released. The first
`make signoff` from a clean checkout (`runs/full-01.rst`) built synthesis, placement and the clock trees with
these changes, and stopped twice in the repair after global routing on faults of the router (GRT-0183, then
a crash). Without that repair its global route then ended without overflow, but the
incremental route after the antenna diodes ran for 99 minutes at the mouth of the AXI gap, where the north
port buffers stood stacked, and was stopped. With the port buffers placed by the global placer (`spread-01`)
the same route took two minutes, and the repair at global route ran without fault; placement now inserts them
that way, and the repair is back. No routed database, sign-off run or
figure of the table comes from these commits yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | setup WNS -0.168 ns on 4 endpoints (flow extraction); over all clocks sign-off reads -0.250 ns on 5 endpoints, TNS -0.627 ns (5% OCV, 0.37 ns uncertainty) | `route-02`, `signoff-01` |
| control clock | 40.96 MHz | setup WNS -0.219 ns on 1 endpoint (flow extraction), the AXI input path `s_axi_awaddr[13]` to `u_axi_regs.read_address[2]`, -0.250 ns at sign-off | `route-02`, `signoff-01` |
| feedback clock | 40.96 MHz, asynchronous | WNS +11.289 ns (flow extraction) | `route-02` |
| hold at ff_n40C_1v95 | no violation | func -0.069 ns on 6 endpoints; shift -1.037 ns at ff and -2.759 ns at ss on the reset inputs | `signoff-01` |
| routing | met1 to met4 | 0 router violations, DRC clean (sky130A_mr.drc), LVS clean; 3,414,745 um of wire | `route-02`, `signoff-01` |
| antennas | no violation | 226 nets over a ratio, worst 797.5 against 400 | `signoff-01` |
| clock slew at tt | at most 150 ps at every clock pin | sign-off: one register pin at 164 ps; own check: that pin and four SRAM `clk0` pins, worst 223 ps | `signoff-01`, `check-clocks` |
| port register skew | 0.5 ns (func), 1.2 ns (shift) | 0.974 ns at ss, 1.313 ns in shift | `signoff-01` |
| slew and capacitance | Liberty and SDC limits | 403 pins over 1.0 ns of slew at ss, 9 ports over capacitance; 92 ports without a buffer | `signoff-01` |
| DAC throughput | 2 cycles a sample | 2.000 | `signoff-01` (bench) |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | `signoff-01` (bench) |
| predistorter latency | at most 14 core cycles | 12 | `make latency` |
| DAC output during table updates | equals the reference model cycle for cycle | equal in all 11 runs | bench |
| starting utilization | 48% | 48.23% of the free area; 55.59% with the final cell area | `check-utilization` on `route-02` |
| outline | 1.5 : 1, fixed at RTL freeze | 2,178.0 x 1,452.0 um (3.162 mm2), unturned rows | `signoff-01` |
| cells | about 36,000 (estimate); 72,000 planned in the limits file | 105,324 synthesized, 115,295 placed without fill (4,195 of them diodes) | `signoff-01` |
| power | on the workload | 137.1 mW, 60.8 mW of it in the SRAMs (their stated figure) | `signoff-01` |
| static IR drop | within 3% per rail | 0.043% (0.77 mV) | `signoff-01` |
| no unknown control output after reset | four-state simulation | none in 700 cycles, two input sets | `make reset-x` |
| scan | eight chains, full scan | 7,510 flops in chains of 1,176/1,177 (core), 227 (ctrl), 224 (fb); all eight flush on the final netlist (201 s) | `make scan-sim` on `route-02` |
| gate-level runs, equivalence | sign-off | gatesim 22 of 22, equiv and rtl pass, crossings and structure pass | `signoff-01` |
| 512x32 views | none read by any stage | none found in the kit set-up, any stage of `route-02` or the sign-off folder | `check-no-512-all` |
| coverage | 90% lines and branches | 99.9% lines, 98.5% branches | `signoff-01` |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 85.0%; four survivors that the ports cannot show, listed in `doc/verification.rst` | `signoff-01` |

Open (the first five with their rows in `signoff/pending`; their figures are those of `signoff-01`):
- Port buffers: placement puts a `buf_4` on every signal port, before global placement. The slew,
  capacitance and port-buffer misses, and the worst setup path, are to be measured again on a routed database.
- Antennas: 226 nets in `signoff-01`. At global route `spread-01` found 1,019 violations, put 122 jumpers and
  3,859 diodes and left 197 nets over a ratio. The repair after detailed routing skips nets that already
  carry diodes.
- Shift mode: the shift SDC now holds both resets released and bounds the `fb_clk` to `core_clk` crossing as in
  function, and the clock-tree stage repairs hold in shift (5 endpoints, -0.335 ns at ss before, +0.284 ns
  after). Not yet measured by sign-off.
- Clock trees: at 300 um the clock-wire buffers gave 0.98 ns of register skew at tt on `place-04` against
  1.42 ns at 200 um, and four clock pins over 150 ps against one (placement parasitics). The `ctrl_clk` chain
  still ends 0.26 ns after `core_clk` at ss once legalized.
- Functional setup (-0.250 ns) and hold (-0.069 ns) in `signoff-01`. On the `spread-01` tree the repair at
  global route took `core_clk` setup at ss from -1.414 ns to +0.001 ns, and -0.099 ns after the antenna
  diodes (5 endpoints). The same repair had stopped on GRT-0183 on the `full-01` placement. Timing repair on
  the routed database is not yet in the chain: the ECO stage (`eco-01`) repairs in the resizer's count, but its
  detailed route stops on a pin without an access point (DRT-1231).
- `make signoff` has not yet run to its end from a clean checkout.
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
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees and timing repair (function, then hold in shift), global routing and antennas, detailed routing with fill and extraction, the final database and GDS |
| `make views` | hand-off views in `build/maroon_dpd/views/`: GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode |
| `make signoff` | every stage to GDS, `signoff run signoff/maroon_dpd.toml` (on 12 cores; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the views, and the own checks: `scan-sim`, `reset-x`, `latency`, `check-utilization`, `check-clocks`, `check-floorplan`, `check-no-512-all`; about three hours from a clean checkout by the stage times of `route-02` and `signoff-01`, most of it placement, detailed routing and DRC |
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
