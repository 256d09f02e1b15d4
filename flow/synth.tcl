yosys -import

# SETTINGS
set design maroon_dpd
set kit $::env(KIT_DIR)
set out $::env(DESIGN_DIR)
set slow_lib $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $kit/macro/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

set rtl_files {
    rtl/dpd_clock_gate.v
    rtl/dpd_sync_2ff.v
    rtl/dpd_reset_sync.v
    rtl/dpd_timebase.v
    rtl/dpd_sram_256x32.v
    rtl/dpd_ensemble_input.v
    rtl/dpd_halfband_engine.v
    rtl/dpd_rotator.v
    rtl/dpd_interp5.v
    rtl/dpd_predistorter.v
    rtl/dpd_fb_capture.v
    rtl/dpd_adapt_engine.v
    rtl/dpd_axi_regs.v
    rtl/maroon_dpd.v
}
if {[file exists design.json]} {
    set rtl_files [exec python3 -c "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
}
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    set rtl_files $::env(RTL_FILES)
}

# Cells without a scan twin stay out, and so do the scan flops, which the scan
# stage puts in place of the plain ones.
set dont_use {
    *probe_p_8 *probec_p_8 *lpflow_* *edfxtp_* *edfxbp_* *sdf* *sedf*
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib
foreach file $rtl_files {
    read_verilog -defer -Irtl $file
}
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Wide adders become Kogge-Stone trees and multipliers Booth arrays here, and
# the full-adder cell map is left out, because ABC then maps for depth.
synth -flatten -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# CELL MAPPING
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -script flow/abc_delay.script -liberty $slow_lib {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# CHECKS AND REPORTS
tee -o $out/reports/synth_check.txt check
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
