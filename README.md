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

Figures below come from commit `ec7633c` unless a row names another; the run of each is in `runs/`.
The design is **not signed off**. It is placed but has no clock tree, routing or GDS yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 81.92 MHz (12.207 ns) at ss_100C_1v60 | placed WNS -1.146 ns, TNS -88.9 ns (ideal clocks) | `place-02` |
| control clock | 40.96 MHz | placed WNS +4.250 ns | `place-02` |
| feedback clock | 40.96 MHz, asynchronous | placed WNS +10.051 ns | `place-02` |
| hold at ff_n40C_1v95 | no violation | +0.068 ns (placed, ideal clocks) | `place-02` |
| DAC throughput | 2 cycles a sample | 2.000 | bench `test=workload` |
| ensemble throughput | 40 cycles a sample | 40.000 (worst ensemble) | bench `test=workload` |
| predistorter latency | at most 14 core cycles | 12 (by construction, checked cycle by cycle against the model) | bench, all runs |
| DAC output during table updates | equals the reference model cycle for cycle | equal in all 11 runs | bench |
| starting utilization | 48% | 48.16% | `place-02` |
| outline | 1.5 : 1 | 2,160.0 x 1,440.0 um | `place-02` |
| cells | about 36,000 placed (estimate); 72,000 planned in the limits file | 103,748 synthesized, 131,464 placed | `place-02` |
| static IR drop | within 3% per rail | not run (estimate in `doc/floorplan.rst`) | |
| 512x32 views | none read by any stage | none (own check) | `check-no-512` |
| coverage | 90% lines and branches | 99.9% lines, 98.4% branches | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | `signoff --only mutants` |

Open: placed timing on core_clk (the paths are named in `runs/place-02.rst`), the clock trees,
routing, GDS, the hand-off views, the full sign-off run and every check that needs a routed database.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's own tests, the bench,
coverage and mutants under the sign-off command, the flow through detailed placement, the early sign-off
run on the placed database, and the floorplan and 512x32 checks, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make place` | kit set-up, synthesis, scan replacement, floorplan, power grid, placement and scan stitching |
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
