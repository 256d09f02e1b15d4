source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc

# ANTENNA CHECK, FILL AND EXTRACTION OF THE ROUTED DATABASE
read_db $out/7_route_detailed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

# REPORTS
proc report_clock {channel clock corner path_delay} {
    tee -quiet -variable worst [list report_checks -path_delay $path_delay -scenes $corner -path_group $clock \
        -group_path_count 1 -format end -digits 3]
    tee -quiet -variable failing [list report_checks -path_delay $path_delay -scenes $corner -path_group $clock \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3]
    set wns ""
    foreach line [split $worst "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set wns $slack
        }
    }
    set tns 0.0
    set count 0
    foreach line [split $failing "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr count
        }
    }
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    puts $channel [format "%-8s %-5s %-13s wns_ns %7s tns_ns %9.3f failing %d" $clock $check $corner $wns $tns $count]
}

proc report_slack {file} {
    global slow_corner fast_corner
    set channel [open $file w]
    foreach corner [list $slow_corner $fast_corner] {
        foreach clock {core_clk ctrl_clk fb_clk} {
            report_clock $channel $clock $corner max
            report_clock $channel $clock $corner min
        }
    }
    close $channel
}

# ANTENNAS AFTER DETAILED ROUTING
# Checked and reported, not repaired. In route-02 a repair round here put
# 1,578 diodes, and after a further detailed route the checker found the same
# 226 nets as before it: the repair skips nets that already carry diodes
# (GRT-0243), which most of the remaining ones do.
check_antennas -report_file $reports/route_antennas.rpt

# PLACEMENT CHECK AND FILL
# The conb_1 padding is checked on the cells that the router sees. Fill cells
# carry no implant that npc.2 counts, so they may abut a conb_1 and the
# padding is cleared for them.
check_placement -verbose -report_file_name $reports/route_check.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $reports/route_check_fill.rpt

# CHECKPOINT
# Extraction drops the router's patches, so the database is written first.
write_db $out/7_route.odb

# EXTRACTED TIMING
# Each corner takes the extraction rules of its own process corner. The
# extractor leaves a capacitance summary in the working folder, which is
# removed.
set rules [dict create $slow_corner max tt_025C_1v80 nom $fast_corner min]
define_process_corner -ext_model_index 0 X
dict for {corner rule} $rules {
    extract_parasitics -ext_model_file $kit/rcx/rules.openrcx.sky130A.$rule.calibre
    write_spef $out/7_route_$corner.spef
    file delete [$block getName].totCap
}
dict for {corner rule} $rules {
    read_spef -corner $corner $out/7_route_$corner.spef
}
report_slack $reports/route_summary.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/route_timing_ss.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/route_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

# ROUTE FIGURES
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set figures [open $reports/route_figures.txt w]
puts $figures "router_violations $drc_count"
puts $figures "antenna_violations [check_antennas]"
close $figures
