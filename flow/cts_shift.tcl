source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_shift.sdc

# SHIFT-MODE HOLD REPAIR
# The clock-tree stage repairs timing in function, where scan_en is held low
# and the hold checks of the scan inputs do not apply. In shift every chain
# link is a path from one flop's Q to the next flop's scan input, and
# stitching by location puts neighbours on different leaves of the tree.
# On the route-02 database the shift SDC gave hold at -0.86 ns at ss and
# -0.35 ns at ff on such links, which no stage repaired. This stage reads the
# shift SDC on the tree and repairs hold at every loaded corner; setup in
# shift has a 40 ns period. The next stage reads the functional SDC again
# and repairs setup after global routing.
read_db $out/6_cts_func.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

proc hold_summary {channel label} {
    global slow_corner fast_corner
    foreach corner [list $slow_corner $fast_corner] {
        tee -quiet -variable failing [list report_checks -path_delay min -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3]
        set worst ""
        set count 0
        foreach line [split $failing "\n"] {
            if {[regexp {(-?\d+\.\d+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
                incr count
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            tee -quiet -variable met [list report_checks -path_delay min -scenes $corner \
                -group_path_count 1 -format end -digits 3]
            foreach line [split $met "\n"] {
                if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
        }
        if {$worst eq ""} {
            error "cts_shift: no hold path reported at $corner"
        }
        puts $channel [format "shift hold %-6s %-13s wns_ns %7s failing %d" $label $corner $worst $count]
    }
}

set summary [open $reports/cts_shift_summary.txt w]
hold_summary $summary before
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
check_placement -verbose -report_file_name $reports/cts_shift_check.rpt
global_connect
estimate_parasitics -placement
hold_summary $summary after
close $summary
report_checks -path_delay min -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/cts_shift_hold_ss.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/cts_shift_hold_ff.rpt

write_db $out/6_cts.odb
