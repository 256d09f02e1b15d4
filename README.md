# Maroon-DPD

Maroon-DPD is the exciter datapath for three adjacent DAB ensembles that share one VHF Band III power
amplifier. It takes three 12-bit I/Q ensembles at 2.048 Msps, interpolates each by four, turns each to its
block offset (1.712 MHz apart), sums them, interpolates the sum by five to 40.96 Msps, and predistorts it
through per-tap gain tables before a 14-bit DAC. An adaptation engine captures 256-sample snapshots of the
predistorter input and the observed amplifier output, finds the loop delay by sign-bit correlation and
updates the tables by LMS while the forward path keeps reading them. Control is AXI4-Lite. The block is
built flat on sky130 (sky130_fd_sc_hd) at 81.92 MHz with eight 256x32 SRAM macros (three taps), after the
512x32 macro was withdrawn.

Routed layout of `release-1.0.1`, the same as that of `signoff-09` (`runs/layout_routed.png`):

![routed layout](runs/layout_routed.png)

Routing demand over capacity at global route (`runs/congestion_global.png`; the global route of `signoff-06`,
which `signoff-08` and `signoff-09` took as built; black none, green three quarters, red full, macros grey):

![global-route congestion](runs/congestion_global.png)

The placement and the global-route congestion of 1.1 (`layout-1.1-02`; `layout-1.1-04` has the same placement and global route) are
`runs/layout_placed_1.1.png` and `runs/congestion_global_1.1.png`.

## Status

Version 1.1 is **routed in detail and through the first timing ECO round, but not finished and not signed off**. Its RTL adds the DAC mute (`CONTROL[1]`,
`doc/interface.rst`, DAC mute) to 1.0.1 and repairs four faults seen at the ports: an `UNDERFLOW` write lost
an empty pop at its handshake edge or one cycle later, `STATUS` showed `BUSY` low without the outcome's event
for one `ctrl_clk` cycle, a capture that filled just after `fb_rst_n` fell held a cleared feedback word with
`SNAPSHOT_VALID` set, and a table write with strobes low wrote zeros into the unstrobed bytes. Each has a
bench run that failed before the repair and passes after it (`underflow`, `status`, `fbword`, `strobes`;
`doc/verification.rst`). On the 1.1 RTL the bench, coverage (99.9% lines, 98.5% branches), mutants (96.7%
and 90.0%), `reset-x` and `latency` (12 cycles) pass.

Release 1.1 is laid out anew from its RTL, in the outline fixed at RTL freeze, rather than patched onto the
1.0.1 database. The DAC mute ECO (`eco/`, with its make files in `eco/mk` and its sign-off configuration in
`eco/signoff`; `doc/eco_mute.rst`) is outside the build and CI, and runs at `7952889`. The first layout run
of 1.1 (`runs/layout-1.1-01.rst`) solved the outline from the new cell area and came out 1.5 um narrower
than the frozen one, so it was stopped in detailed routing; the floorplan stage now sets the frozen outline.
The second run (`runs/layout-1.1-02.rst`, frozen outline, 48.10%) was stopped in detailed routing at the end of its session with 363 violations, all at the north AXI pins and over the rotator's sine table. The north pins are now met2 rectangles of the minimum width (0.14 um); a trial of routability-driven placement (`runs/layout-1.1-03.rst`) failed legalization after the clock tree and was dropped. The fourth run (`runs/layout-1.1-04.rst`, flow of `4990aa6`) routed 1.1 in detail with no router violation after 29 iterations (2 h 21 min on fourteen threads); its global route had no overflow and core_clk setup of -0.242 ns at ss on 11 endpoints. On its fill and extraction (`runs/layout-1.1-05.rst`, `make finish` at `70111d4`) core_clk setup was -0.150 ns on 5 endpoints at ss, hold +0.065 ns at ff, with 197 pins over the slew limit and 48 nets over an antenna ratio. The first timing ECO round repaired slew and setup (858 cells changed, 1,898 nets rewired, 183 nets given box guides), but its route did not finish: with the box guides over an SRAM it stood at 233 violations after 54 iterations, 275 of the last report's 281 shorts against that macro. The box guides now leave out the cells inside an SRAM (`7276b3f`; `doc/floorplan.rst`, Timing ECO), and the third try of the route ended with no violation after 43 iterations (2 h 5 min); the antenna rounds took the nets over a ratio from 60 to 3 to 0, and on the round's extraction core_clk setup was +0.045 ns at ss and hold +0.064 ns at ff. That stage stopped on a script error after its last command, because its script had been edited while it ran, and make removed its database. It ran again in `layout-1.1-06` (`runs/layout-1.1-06.rst`) with the same figures and wrote its database; its extraction still has 53 pins over the slew limit at ss (the worst 4.86 ns, on AXI nets down the gap) and 2 over capacitance, which the second round is there to mend. The second round's repair stopped three times: on RSZ-3009 when the hold repair tried to buffer at a port, and twice in the legalization (DPL-0036), because the port band, twelve rows with none below them, is 95% full after the first round. `flow/eco.tcl` now keeps the ports' own nets out after RSZ-3009, keeps the band's cells as port cells after DPL-0036 in the band, and takes out a hold buffer that finds no site (`f7e8f27`; `doc/floorplan.rst`, Timing ECO); the repair then changed 98 cells. Its route stood at 91 violations after 11 iterations, most on met4 along the east edge of tap 0 bank 0 against the macro's supply ring, when it was stopped at the end of the session; its repaired database is kept. The first round's databases were built by the script of `60242c7` and were taken as built after the change, which acts only on RSZ-3009 and DPL-0036, neither of which that round met (the record says how). The views in `views/` are those of 1.0.1.

Open for 1.1: the second timing ECO round's route (the rounds are tuned on the 1.0 netlist), finishing, the views
(`make views-commit`), `make signoff` with `SIGNOFF PASS`, and the release run from a clean checkout; the scan
simulation of the final netlist and the planted faults have not run on 1.1. Box guides along a macro's edge
still reach its supply ring on met4; the port band is full; the first round has not run with the script as
changed (a build from empty would run it). The detailed route and each ECO
route are stages that cannot be resumed, and on this machine each takes over two hours, so a session that
ends during one loses it.

Version 1.0.1 (`8167ade`) is **signed off from a clean checkout**. `make signoff SIGNOFF_ARGS=--release` in
a clean clone with an empty `build/` built every stage and the views, and ended in `SIGNOFF PASS` (32 passed;
not applicable: frozen, levels; 15 of 15 planted faults caught, `record` 17 of 17, `rebuilt` 6 of 6) with
the own checks 11 passed, 0 failed, in 4 h 4 min on ten threads (`runs/release-1.0.1.rst`,
`doc/release-1.0.1.rst`); `signoff run signoff/maroon_dpd.toml --release` on its build passed again. The
figures in the table below come from that run and describe 1.0.1, whose RTL lacks the mute and the four
repairs. Every class of misses that `signoff-02` listed is closed for 1.0.1.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | setup +0.107 ns at sign-off (5% OCV, 0.37 ns uncertainty) | `release-1.0.1` |
| control clock | 40.96 MHz | setup WNS +3.142 ns (flow extraction after the ECO) | `release-1.0.1` |
| feedback clock | 40.96 MHz, asynchronous | setup WNS +11.844 ns (flow extraction after the ECO) | `release-1.0.1` |
| hold at ff_n40C_1v95 | no violation | +0.076 ns at sign-off | `release-1.0.1` |
| routing | met1 to met4 | 0 violations at sign-off and in the router's count, DRC clean (sky130A_mr.drc), LVS clean; 3,399,962 um of wire, 795,524 vias | `release-1.0.1` |
| antennas | no violation | none at sign-off (47 nets after the first ECO route, 6 after the second, 0 after the diode rounds) | `release-1.0.1` |
| clock slew at tt | at most 150 ps at every clock pin | 113.3 ps at most over 7,510 register pins (`u_rotator.direct[14]`); `check-clocks` passes at every corner in both modes | `release-1.0.1`, `check-clocks` |
| port register skew | 0.5 ns (func), 1.2 ns (shift) | passes at every corner, 0.253 ns at most (`ctrl_clk` at ss) | `release-1.0.1` |
| slew and capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode (and no violator in the flow's extraction after the second ECO round) | `release-1.0.1` |
| DAC throughput | 2 cycles a sample | 2.000 | `release-1.0.1` (bench) |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | `release-1.0.1` (bench) |
| predistorter latency | at most 14 core cycles | 12 | `make latency` in `release-1.0.1` |
| DAC output during table updates | equals the reference model cycle for cycle | equal in every run of the bench | `release-1.0.1` (bench) |
| starting utilization | 48% | 48.14% of the free area; 56.56% with the final cell area | `check-utilization` in `release-1.0.1` |
| outline | 1.5 : 1, fixed at RTL freeze, at most 3,162,457 um2 | 2,178.0 x 1,452.0 um (3,162,456 um2), unturned rows | `release-1.0.1` |
| cells | 105,000 planned (the first synthesis at three taps), at most 1.5 times that | 105,666 synthesized, 128,144 placed | `release-1.0.1` |
| power | on the workload | 146.4 mW (60.7 mW in the SRAMs) | `release-1.0.1` |
| static IR drop | within 3% per rail | 0.043% (0.77 mV) | `release-1.0.1` |
| no unknown control output after reset | four-state simulation | none in 1,400 samples after reset, two input sets, 82 output bits | `make reset-x` in `release-1.0.1` |
| scan | eight chains, full scan | 7,510 flops in chains of 1,176/1,177 (core), 227 (ctrl), 224 (fb); all eight flush on the final netlist (209 s) | `make scan-sim` in `release-1.0.1` |
| gate-level runs, equivalence | sign-off | gatesim 24 of 24, equiv and rtl pass, crossings and structure pass | `release-1.0.1` |
| 512x32 views | none read by any stage | none in the kit set-up, the stage logs, the final views or the sign-off files | `check-no-512-all` in `release-1.0.1` |
| coverage | 90% lines and branches | 99.9% lines (1,251 of 1,252), 98.5% branches (585 of 594) | `release-1.0.1` |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 85.0%; survivors that the ports cannot show, listed in `doc/verification.rst` | `release-1.0.1` |

Measured on 1.1 so far (the RTL checks on the RTL and bench of `5c4c0e7`, which later commits leave
unchanged; the layout in `layout-1.1-02` at `52e63ea`, stopped in detailed routing):

| target | specification | measured | run |
|---|---|---|---|
| outline | fixed at RTL freeze | 2,178.0 x 1,452.0 um, as 1.0.1 | `layout-1.1-02` |
| starting utilization | 48% | 48.10% of the free area | `layout-1.1-02` (floorplan report) |
| cells | at most 1.5 times 105,000 | 105,421 synthesized, 128,017 placed | `layout-1.1-02` |
| core clock | 81.92 MHz at ss_100C_1v60 | setup -0.242 ns on 11 endpoints at global route; the route, the ECO rounds and sign-off have not run | `layout-1.1-02` |
| hold at ff_n40C_1v95 | no violation | +0.086 ns at global route | `layout-1.1-02` |
| routing | met1 to met4 | global-route overflow 0 (`runs/congestion_global_1.1.png`); detailed route not finished | `layout-1.1-02` |
| DAC and ensemble throughput | 2 and 40 cycles a sample | 2 and 40 | bench |
| predistorter latency | at most 14 core cycles | 12 | `make latency` |
| coverage | 90% lines and branches | 99.9% lines, 98.5% branches | `make mutants` |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 90.0% | `make mutants` |
| no unknown control output after reset | four-state simulation | none in 1,400 samples, 82 output bits | `make reset-x` |

Not failing in 1.0.1, but noted:
- After routing the `ctrl_clk` tree arrives 0.419 ns after `core_clk`'s mean at ss and 0.027 ns after it at
  ff (`check-clocks`' mean register arrivals, 4.569 against 4.150 ns and 1.582 against 1.555 ns); the tree
  stage printed +0.025 and -0.089 ns on placement parasitics. Port-register skew passes, and so does setup
  on the crossing paths.
- Setup at ss has 0.107 ns of margin and hold at ff 0.076 ns, after the ECO's margins of 0.1 and 0.05 ns.
- At ss the `ctrl_clk` port's net has 0.846 ns of slew against the 1.0 ns limit (`check-clocks`).
- The port-1 ties of the tap 2 banks stand about 400 um from their pins, since no row lies beside the
  macros' east side (`doc/design_review.rst`, row 10).
- The rtl check's comparison is not a full proof: 1,246 of 23,713 compare points rest on 20,000 random
  cycles (sign-off's note), and equivalence is compared with `scan_en` and `test_mode` low.
- CI is over its aim of 20 minutes, most of it in timing-driven placement: the last CI that ran, at
  `7952889`, took 2,818 s. On this machine placement alone took 2,451 s in `layout-1.1-02`, and the early
  sign-off run 363 s and the mutants 316 s in separate runs, so CI is expected to take about an hour.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs `make preflight`, the model's own tests, the bench,
coverage and mutants under the sign-off command, the four-state reset simulation and the latency check, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | clock trees and timing repair (function, then hold in shift), global routing and antennas, detailed routing with fill and extraction, the ECO on the routed database in three rounds (slew, capacitance, setup and hold repair, route, antenna rounds; the second on the first one's extraction; the third, electrical, mends only the pins over the slew or capacitance limit on the second one's extraction), the final database and GDS |
| `make port-distance` | the distance from each port's pin to the cells of its net, largest per edge, `build/maroon_dpd/reports/port_distance.txt` (`PORT_DB=` another database) |
| `make congestion` | the congestion picture of the global route, `build/maroon_dpd/reports/congestion.png` |
| `make views` | hand-off views in `build/maroon_dpd/views/`: GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, each checked before it is copied there |
| `make views-commit`, `make check-views` | copy the LEF, the Liberty files and the SDCs to `views/` for integration; check a finished set again (`VIEWS_DIR=views` for the committed one) |
| `make preflight` | every tool and Python module of `flow/tools.txt` present, and `ALL_STAGES` naming exactly the stages that the rules run; the first step of `make signoff` and `make ci` |
| `make signoff` | `make preflight`, then every stage to GDS, the views, `signoff run signoff/maroon_dpd.toml` (on 10 cores; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars), the own checks `scan-sim`, `reset-x`, `latency`, `check-utilization`, `check-clocks`, `check-floorplan`, `check-no-512-all`, and the port-distance report, one after another; 4 h 4 min from an empty `build/` in `release-1.0.1` on an earlier machine (placement 29 minutes, detailed routing 57, the two ECO rounds with their routes and antenna rounds 89, the views 13, the sign-off command 30), longer on this one (`runs/layout-1.1-02.rst`) |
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
| `eco/` | the DAC mute ECO on the 1.0.1 database, its make files and sign-off configuration; outside the build and CI, run at `7952889` |
| `views/` | hand-off LEF, Liberty and SDC (those of 1.0.1) |
