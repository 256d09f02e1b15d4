include = ["signoff/maroon_dpd.limits.toml", "signoff/maroon_dpd_mute_frozen.toml"]

# The command reads the files that design.json names from the folder where it
# runs, so it runs in the patched copy (make eco-mute-logic), where
# design.json is the patched one. The ECO's own files lie beside the copy.
design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

# About 140,000 cells on 3.2 mm2: every tool gets three times its usual time.
patience = 3

# The final layout of the ECO by default, in the copy's build folder. The
# equivalence and RTL checks run on the patch's database (make eco-mute-logic
# sets odb and synth). The [frozen] table is written by eco/mute_frozen.py from
# the ECO's change lists (make eco-mute-frozen).
[vars]
synth = "build/maroon_dpd/1_synth.v"
odb = "build/maroon_dpd/8_final.odb"
gds = "build/maroon_dpd/8_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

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
reason = "FIFO words are read only where the synchronised write pointer shows them written and held"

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


# HAND-OFF VIEWS
# The set of release 1.1 in views/1.1 must equal the set just built from the
# ECO's database, and the abstract must still equal that of 1.0.1 in views/,
# since the ECO keeps the pins and the outline.
[[rebuilt]]
committed = "views/1.1/maroon_dpd.lef"
built = "build/maroon_dpd/views/maroon_dpd.lef"

[[rebuilt]]
committed = "views/maroon_dpd.lef"
built = "build/maroon_dpd/views/maroon_dpd.lef"

[[rebuilt]]
committed = "views/1.1/maroon_dpd_*.lib"
built = "build/maroon_dpd/views/maroon_dpd_*.lib"

[[rebuilt]]
committed = "views/1.1/maroon_dpd_*.sdc"
built = "build/maroon_dpd/views/maroon_dpd_*.sdc"

# SCAN
# A new flop gets its scan twin in the patch, and its scan input is stitched
# with the chains after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement, and the RTL ties scan_out low"

# OWN CHECKS
# The faults of the released configuration, planted in the patched files and
# in the ECO's built files. A fault's copy holds the patched copy and its
# build folder only, so the start's files and the patch's lists that the
# checks read are copies there (make eco-mute-fault-inputs puts them in
# build/start and build/patch). Where the released command reads a file that
# the ECO's design folder lacks (5_place.odb, 2_scan.odb, the floorplan
# report, a stage log of ALL_STAGES), the ECO's own check runs instead, on
# the files as they stand (the -built targets of mk/eco_faults.mk). The pin
# is therefore moved in the final database, which that check judges as
# placed once its wires are stripped. The shift simulation traces the chain
# order from the final database first, since make eco-mute-checks writes it
# only after this run.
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
build = "openroad -exit -no_init -threads 2 tests/faults/pin_off_side_eco.tcl"
command = "make --no-print-directory eco-mute-check-floorplan-built"
says = "FAIL pin ens0_valid"
needs = ["build/maroon_dpd/8_final.odb"]

[[fault]]
name = "synthesis_names_512x32"
build = "sed -i '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' build/maroon_dpd/1_synth.v"
command = "make --no-print-directory eco-mute-check-no-512-built"
says = "FAIL stage logs name the 512x32 macro: final/1_synth.v"
needs = ["build/maroon_dpd/1_synth.v", "build/maroon_dpd/8_final.v", "build/maroon_dpd/8_final.def", "build/maroon_dpd/8_final.gds", "build/logs/*.log"]

[[fault]]
name = "final_netlist_names_512x32"
build = "sed -i '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' build/maroon_dpd/8_final.v"
command = "make --no-print-directory eco-mute-check-no-512-built"
says = "FAIL final view final/8_final.v names the 512x32 macro"
needs = ["build/maroon_dpd/1_synth.v", "build/maroon_dpd/8_final.v", "build/maroon_dpd/8_final.def", "build/maroon_dpd/8_final.gds", "build/logs/*.log"]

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
build = "openroad -exit -no_init -threads 2 tests/faults/drop_scan_cells_eco.tcl"
command = "make --no-print-directory eco-mute-check-utilization-built"
says = "FAIL utilization"
needs = ["build/maroon_dpd/8_final.odb", "build/start/2_scan.odb"]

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
command = "make --no-print-directory eco-mute-scan-sim-built"
says = "SCAN SIM FAIL"
needs = ["build/maroon_dpd/8_final.v", "build/maroon_dpd/8_final.odb"]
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
