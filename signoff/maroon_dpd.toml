include = "signoff/maroon_dpd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

# About 140,000 cells on 3.2 mm2: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/maroon_dpd/1_synth.v"
odb = "build/maroon_dpd/8_final.odb"
gds = "build/maroon_dpd/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/maroon_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maroon_dpd_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/macro/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM view limits its address and mask inputs to 0.04 ns of slew, which
# no cell meets at the slow corner. The flow reads a run-time copy without
# that limit, and the SDC's 1.0 ns limit holds these pins.
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM view's 0.04 ns input slew limit is below any cell's output slew at the slow corner"

# MORE RUNS
# The same bench with the runs beyond the twelve of design.json. The reset runs start from random contents in
# every register and memory, each from its own seed.
[[extra_bench]]
top = "maroon_dpd_tb"
files = ["tb/maroon_dpd_tb.sv"]
plusargs = [
    "+test=axi",
    "+test=fbppm",
    "+test=fbcoarse",
    "+test=resetaxi +verilator+rand+reset+2 +verilator+seed+3",
    "+test=resetboth +verilator+rand+reset+2 +verilator+seed+4",
    "+test=fifoearly +verilator+rand+reset+2 +verilator+seed+5",
    "+test=fifolate +verilator+rand+reset+2 +verilator+seed+6",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
    "+test=underflow",
    "+test=status",
    "+test=fbword",
    "+test=strobes",
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fb_capture.u_pointer_sync.d"]
reason = "Gray-coded FIFO write pointer from fb_clk into core_clk, three stages with the pointer register"

[[crossing]]
scheme = "qualified"
from = ["u_fb_capture.fifo_word"]
to = ["fb_pop_i", "fb_pop_q"]
reason = "FIFO words are read only where the synchronised write pointer shows them written and held, and no reset clears them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2", "u_ctrl_reset_sync.sync_stage1", "u_ctrl_reset_sync.sync_stage2", "u_fb_capture.u_fb_reset_sync.sync_stage1", "u_fb_capture.u_fb_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the block reset is asserted asynchronously and released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_fb_capture.u_fb_reset_sync.sync_stage1", "u_fb_capture.u_fb_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the feedback reset is asserted asynchronously and released through the fb_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_fb_capture.u_fb_reset_core_sync.sync_stage1"]
modes = ["func"]
reason = "the core side sees the feedback reset through a two-stage synchroniser and clears the FIFO synchronously"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement, and the RTL ties scan_out low"

# HAND-OFF VIEWS
# The committed set in views/ must equal the set that the run has just built.
[[rebuilt]]
committed = "views/maroon_dpd.lef"
built = "build/maroon_dpd/views/maroon_dpd.lef"

[[rebuilt]]
committed = "views/maroon_dpd_*.lib"
built = "build/maroon_dpd/views/maroon_dpd_*.lib"

[[rebuilt]]
committed = "views/maroon_dpd_*.sdc"
built = "build/maroon_dpd/views/maroon_dpd_*.sdc"

# OWN CHECKS
# Each check of our own fails on the bad input planted here. The commands call
# the scripts on the built files as they stand, or make targets without the
# flow behind them, since a target with the flow behind it could rebuild them
# in the copy. The stage list of the check of the stage logs is the Makefile's
# ALL_STAGES (check-no-512-built), so a renamed stage cannot leave it behind.
[[fault]]
patch = "tests/faults/dac_i_truncated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lms_step_sign.patch"
command = "make model-test"
says = "FAILED model/test_model.py::test_lms_reduces_the_error"

[[fault]]
patch = "tests/faults/dac_valid_unreset.patch"
command = "make reset-x"
says = "RESET-X FAIL"

[[fault]]
patch = "tests/faults/tap_sum_extra_stage.patch"
command = "make latency"
says = "LATENCY FAIL: 16 cycles is above the limit of 14"

[[fault]]
name = "ensemble_pin_on_east_edge"
build = "openroad -exit -no_init -threads 2 tests/faults/pin_off_side.tcl"
command = "env DESIGN_DIR=build/maroon_dpd KIT_DIR=build/kit openroad -exit -no_init -threads 2 flow/check_floorplan.tcl"
says = "FAIL pin ens0_valid"
needs = ["build/maroon_dpd/5_place.odb"]

[[fault]]
name = "synthesis_names_512x32"
build = "sed -i '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' build/maroon_dpd/1_synth.v"
command = "bash flow/check_no_512.sh build/kit build/maroon_dpd"
says = "FAIL stage logs name the 512x32 macro: build/maroon_dpd/1_synth.v"
needs = ["build/maroon_dpd/1_synth.v"]

[[fault]]
name = "final_netlist_names_512x32"
build = "sed -i '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' build/maroon_dpd/8_final.v"
command = "make --no-print-directory check-no-512-built"
says = "FAIL final view build/maroon_dpd/8_final.v names the 512x32 macro"
needs = ["build/maroon_dpd/1_synth.v", "build/maroon_dpd/8_final.v", "build/maroon_dpd/8_final.def", "build/maroon_dpd/8_final.gds"]

[[fault]]
patch = "tests/faults/tools_module_missing.patch"
command = "make --no-print-directory preflight"
says = "PREFLIGHT FAIL: missing Python module maroon_dpd_absent_module"

[[fault]]
patch = "tests/faults/stage_list_old_eco.patch"
command = "make --no-print-directory preflight"
says = "PREFLIGHT FAIL: stage list names 7_eco, which no rule of Makefile runs"

[[fault]]
name = "scan_cells_lost"
build = "openroad -exit -no_init -threads 2 tests/faults/drop_scan_cells.tcl"
command = "env UTILIZATION_DB=build/maroon_dpd/8_final.odb UTILIZATION_SCAN_DB=build/maroon_dpd/2_scan.odb UTILIZATION_FLOORPLAN=build/maroon_dpd/reports/floorplan.txt UTILIZATION_TOLERANCE=0.01 UTILIZATION_REPORT=build/maroon_dpd/reports/utilization_fault.txt openroad -exit -no_init -threads 2 flow/check_utilization.tcl"
says = "FAIL utilization"
needs = ["build/maroon_dpd/8_final.odb", "build/maroon_dpd/2_scan.odb"]

[[fault]]
name = "weak_clock_buffer"
build = "openroad -exit -no_init -threads 2 tests/faults/weak_clock_buffer.tcl"
command = "env KIT_DIR=build/kit CLOCKS_MODE=func CLOCKS_CORNER=ss_100C_1v60 CLOCKS_DB=build/maroon_dpd/8_final.odb CLOCKS_PARASITICS=build/maroon_dpd/7_eco_ss_100C_1v60.spef CLOCKS_MAX_SLEW=1.0 CLOCKS_REGISTER_SLEW=0.150 CLOCKS_REPORT=build/maroon_dpd/reports/clocks_fault.txt openroad -exit -no_init -threads 2 flow/check_clocks.tcl"
says = "FAIL clocks func ss_100C_1v60"
needs = ["build/maroon_dpd/8_final.odb", "build/maroon_dpd/7_eco_ss_100C_1v60.spef", "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
release = true

[[fault]]
name = "scan_flop_held_in_reset"
build = "sed -i '0,/\\.RESET_B([^)]*)/s//.RESET_B(1'\"'\"'b0)/' build/maroon_dpd/8_final.v"
command = "make --no-print-directory scan-sim-built"
says = "SCAN SIM FAIL"
needs = ["build/maroon_dpd/8_final.v"]
release = true

[[fault]]
name = "abstract_pin_on_east_edge"
build = "tclsh tests/faults/lef_pin_east.tcl"
command = "make check-views-lef"
says = "FAIL views lef"
needs = ["build/maroon_dpd/8_final.odb", "build/maroon_dpd/8_final_power.v"]

[[fault]]
name = "model_setup_arc_off"
build = "tclsh tests/faults/liberty_setup_shift.tcl"
command = "make check-views-liberty-ss_100C_1v60"
says = "FAIL views liberty ss_100C_1v60"
needs = ["build/maroon_dpd/8_final.odb", "build/maroon_dpd/8_final_power.v", "build/maroon_dpd/7_eco_ss_100C_1v60.spef", "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
release = true

[[fault]]
name = "constraints_view_unmatched_port"
build = "tclsh tests/faults/sdc_unmatched_port.tcl"
command = "make check-views-sdc-func"
says = "FAIL check-views-sdc-func"
needs = ["build/maroon_dpd/8_final.odb", "build/maroon_dpd/8_final.v", "build/maroon_dpd/7_eco_*.spef", "build/kit/lib/*.lib", "build/kit/platform/lef/sky130_fd_sc_hd_merged.lef", "build/maroon_dpd/views_work/sdc_func_committed.txt"]
release = true
