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
