# TIMING VIEWS
# The SRAM has a typical view only, so it stands in every corner and the SDC
# derates it by 10%.
set kit $::env(KIT_DIR)
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $kit/macro/${sram_master}_TT_1p8V_25C.lib
}

proc read_layout_views {} {
    global kit sram_master
    read_lef $kit/platform/lef/sky130_fd_sc_hd.tlef
    read_lef $kit/platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/macro/$sram_master.lef
}

proc set_wire_parasitics {} {
    global kit
    source $kit/platform/setRC.tcl
}
