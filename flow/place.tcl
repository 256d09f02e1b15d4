source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc

read_db $out/4_pdn.odb
set block [ord::get_db_block]

# A failing check keeps the database for inspection and stops the flow.
proc stop {message} {
    global out
    write_db $out/5_place_failed.odb
    error "place: $message"
}

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the flow.
tee -file $reports/place_sdc.log [list read_sdc $sdc]
set channel [open $reports/place_sdc.log]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} [read $channel]]
close $channel
if {$sdc_warnings} {
    error "place: $sdc_warnings warnings while reading $sdc (see $reports/place_sdc.log)"
}
set_wire_parasitics
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

# Tie cells beside some cells break a well rule, so they keep one site clear
# on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL PLACEMENT
set_routing_layers -signal met1-met4 -clock met3-met4
global_placement -timing_driven -density 0.62

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every signal port meets one buffer, so the port sees its own wire and one
# pin. Without them, signoff-01 found the AXI inputs driving logic straight
# across the AXI gap: 546 fF on s_axi_wdata[21] against 199 fF, 4.41 ns of
# slew, and 92 ports with no buffer. The buffers come after the scan chains,
# whose scan_in ports have no load before stitching. The resizer puts each
# buffer at its pin. The AXI gap has no rows, so the buffers of the north pins
# move to the top row of the channel under their pin, where repair sees them
# and the legalizer finds sites; the west and east pins stand one margin from
# a row.
set halo 10.0
set row_height [expr {[ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] yMax]] \
    - [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] yMin]]}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set north_bottom $die_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
        if {$bottom > $die_top / 2.0} {
            set north_bottom [expr {min($north_bottom, $bottom)}]
        }
    }
}
set channel_row [expr {$north_bottom - $halo - $row_height}]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
set port_buffers 0
set moved_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    incr port_buffers
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns $y] > $channel_row} {
        $inst setLocation $x [ord::microns_to_dbu $channel_row]
        incr moved_buffers
    }
}
set buffer_report [open $reports/place_port_buffers.txt w]
puts $buffer_report "port_buffers $port_buffers"
puts $buffer_report "moved_to_channel_row $moved_buffers"
puts $buffer_report [format "channel_row_um %.2f" $channel_row]
close $buffer_report
if {!$port_buffers} {
    stop "buffer_ports inserted no buffer"
}

# TIES AND ELECTRICAL REPAIR
# The functional SDC holds the test inputs by case analysis, which would keep
# electrical repair off their nets, and scan_en reaches every flop (route-01
# found 188 ns of slew on it). They are released for the repair, and the SDC
# read again afterwards holds them once more.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $sdc

# DETAILED PLACEMENT
# The tie cells of the port-1 pins beside the AXI gap, which has no rows,
# travel up to about 420 um to the nearest row, beyond the legalizer's
# default reach.
if {[catch {detailed_placement -max_displacement {500 500}} message]} {
    stop $message
}
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $reports/place_check.rpt} message]} {
    stop $message
}

# SUPPLY CONNECTIONS
# Repair and scan cells are new, so the supply rules run again.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    stop "$unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
        stop $message
    }
}

# MACRO LEGALITY
# Macros lie inside the core, on the placement grid and apart from each other.
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "macro [$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        stop "macro [$inst getName] is off the site grid or not fixed"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            stop "macros [$inst getName] and $name overlap"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# UNCONSTRAINED ENDPOINTS
# Port 1 of each macro has its clock pin tied low, which the unclocked-pin
# check reports, so that check is written apart and does not stop the flow.
estimate_parasitics -placement
check_setup -verbose -no_clock > $reports/place_unclocked.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $reports/place_check_setup.rpt
set channel [open $reports/place_check_setup.rpt]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    stop "check_setup is not clean (see $reports/place_check_setup.rpt)"
}
report_checks -path_delay max -unconstrained -group_path_count 5 > $reports/place_unconstrained.rpt

# TIMING REPORTS
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_timing_ss.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 3 -digits 3 > $reports/place_hold_ff.rpt

set summary [open $reports/place_summary.txt w]
foreach clock {core_clk ctrl_clk fb_clk} {
    tee -quiet -variable endpoints [list report_checks -path_delay max -scenes $slow_corner -path_group $clock \
        -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
    set slacks {}
    foreach line [split $endpoints "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        stop "no paths reported for $clock"
    }
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f failing_endpoints %d" $clock \
        [tcl::mathfunc::min {*}$slacks] $total $failing]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
}
puts $summary "placed_cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
report_design_area > $reports/place_area.rpt

# LAYOUT PICTURE
write_def $out/5_place.def
exec klayout -zz -r flow/layout_image.py -rd def_file=$out/5_place.def -rd png_file=$reports/place.png

write_db $out/5_place.odb
