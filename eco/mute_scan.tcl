source flow/platform.tcl
source flow/rows.tcl
source eco/mute_lists.tcl
set patch $::env(ECO_PATCH_DIR)
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

read_db $out/mute_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_flops [lmap line [read_lines $patch/registers_new.txt] {lindex [split $line] 0}]
set before [cell_states $block]
set pins_before [net_pins $block]
set log [open $reports/scan.txt w]

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port: through the port buffer and any
# hold buffers of a link to the next flop's SCD, and from the last flop to its
# scan_out port. A link that reaches no scan input, or two, stops the stage.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk ctrl_clk fb_clk}

proc is_state {inst} {
    return [regexp {__(s?df|s?edf|s?dl|sdlclkp|dlclkp)} [[$inst getMaster] getName]]
}

proc one_input_one_output {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]}]
}

# The scan inputs and scan_out ports that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_state $inst]} {
                lappend found $iterm
            } elseif {[one_input_one_output $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_chain {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        error "mute_scan: no port scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "mute_scan: chain $index: [$net getName] reaches [llength $loads] scan inputs or ports"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                error "mute_scan: chain $index ends at [$load getName]"
            }
            return $flops
        }
        set flop [$load getInst]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "mute_scan: chain $index: [$flop getName] has no Q net"
        }
    }
    error "mute_scan: chain $index does not end"
}

set chains {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    lappend chains [trace_chain $block $index]
}

# CLOCK OF A FLOP
# As flow/scan_stitch.tcl finds it: through clock buffers and clock gates to
# the clock port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "mute_scan: clock of [[$iterm getInst] getName] passes through $master"
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [center $first] x0 y0
    lassign [center $second] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set lengths_before [lmap chain $chains {llength $chain}]

# CHAIN OF A NEW FLOP
# A ctrl_clk flop joins chain 6. A core_clk flop joins the chain of its band:
# the core chains are horizontal bands of equal count (flow/scan_stitch.tcl),
# and the flop's band is the one whose span of flop heights holds it; where
# two spans overlap, or none holds it, the band of its nearest core flop.
set changed_links {}
foreach name $new_flops {
    set flop [$block findInst $name]
    set clock [clock_root [$flop findITerm CLK]]
    set candidates [lsearch -all $chain_clocks $clock]
    if {![llength $candidates]} {
        error "mute_scan: $name is clocked from '$clock', which no chain takes"
    }
    lassign [center $flop] flop_x flop_y
    set holding {}
    foreach index $candidates {
        set heights [lmap inst [lindex $chains $index] {lindex [center $inst] 1}]
        if {$flop_y >= [tcl::mathfunc::min {*}$heights] && $flop_y <= [tcl::mathfunc::max {*}$heights]} {
            lappend holding $index
        }
    }
    if {[llength $holding] == 1} {
        set chain_index [lindex $holding 0]
        set how "band holds y = [format %.1f [expr {$flop_y / double($dbu)}]] um"
    } else {
        set best ""
        foreach index [expr {[llength $holding] ? $holding : $candidates}] {
            foreach inst [lindex $chains $index] {
                set d [distance $inst $flop]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $index]
                }
            }
        }
        set chain_index [lindex $best 1]
        set how "[llength $holding] band spans hold y = [format %.1f [expr {$flop_y / double($dbu)}]] um, nearest flop's chain"
    }

    # Between the nearest flop of the chain and the nearer of its two
    # neighbours there.
    set chain [lindex $chains $chain_index]
    set best ""
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set d [distance [lindex $chain $position] $flop]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $position]
        }
    }
    set nearest [lindex $best 1]
    set options {}
    foreach position [list [expr {$nearest - 1}] [expr {$nearest + 1}]] {
        if {$position >= 0 && $position < [llength $chain]} {
            lappend options [list [distance [lindex $chain $position] $flop] $position]
        }
    }
    set other [lindex [lsort -integer -index 0 $options] 0 1]
    set after [expr {min($nearest, $other)}]
    set previous [lindex $chain $after]
    set next [lindex $chain [expr {$after + 1}]]

    # The new flop takes the link's scan input net, hold buffers and all, and
    # the next flop's scan input moves to the new flop's Q.
    set next_scd [$next findITerm SCD]
    set link_net [$next_scd getNet]
    $next_scd disconnect
    [$flop findITerm SCD] connect $link_net
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm Q] connect $q_net
    }
    $next_scd connect $q_net
    lset chains $chain_index [linsert $chain [expr {$after + 1}] $flop]
    lappend changed_links [list $flop [$flop findITerm SCD]] [list $next $next_scd]
    puts $log [format "%s: chain %d (%s, %s), between %s (%.1f um) and %s (%.1f um)" $name $chain_index $clock $how \
        [$previous getName] [expr {[distance $previous $flop] / double($dbu)}] \
        [$next getName] [expr {[distance $next $flop] / double($dbu)}]]
}

puts $log "chain lengths:"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set traced [trace_chain $block $index]
    if {[llength $traced] != [llength [lindex $chains $index]]} {
        error "mute_scan: chain $index traces to [llength $traced] flops after stitching, [llength [lindex $chains $index]] planned"
    }
    puts $log [format "  chain %d %s length %d (%d before)" $index [lindex $chain_clocks $index] [llength $traced] \
        [lindex $lengths_before $index]]
}

# SHIFT-MODE HOLD ON THE CHANGED LINKS
# As flow/cts_shift.tcl does for the whole chains: the shift SDC on the tree,
# hold at ss and ff with placement parasitics and a margin of 0.1 ns. Only
# the changed links are repaired, each with delay cells in front of its scan
# input, one at a time, since repair_timing would work on every path of the
# design. The released timing ECO repairs hold in function afterwards.
set ::clock_tree_built 1
read_sdc constraints/maroon_dpd_shift.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
set hold_margin 0.1
set hold_cell sky130_fd_sc_hd__dlygate4sd3_1

proc link_slack {pin corner} {
    tee -quiet -variable text [list report_checks -to $pin -path_delay min -scenes $corner -format end -digits 3]
    foreach line [split $text "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    error "mute_scan: no hold path to $pin at $corner"
}

proc link_report {channel label links} {
    global slow_corner fast_corner
    foreach link $links {
        lassign $link inst iterm
        set pin "[$inst getName]/SCD"
        puts $channel [format "shift hold %-6s %-45s %s %7.3f ns  %s %7.3f ns" $label $pin \
            $slow_corner [link_slack [get_pins $pin] $slow_corner] $fast_corner [link_slack [get_pins $pin] $fast_corner]]
    }
}

link_report $log before $changed_links
set row_boxes [row_boxes $block]
set hold_buffers 0
foreach link $changed_links {
    lassign $link inst iterm
    set pin "[$inst getName]/SCD"
    for {set count 0} {$count < 12} {incr count} {
        set slack [expr {min([link_slack [get_pins $pin] $slow_corner], [link_slack [get_pins $pin] $fast_corner])}]
        if {$slack >= $hold_margin} {
            break
        }
        lassign [$iterm getAvgXY] found x y
        lassign [nearest_row_point $row_boxes $x $y [[[ord::get_db] findMaster $hold_cell] getWidth]] x y
        insert_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] -buffer_cell $hold_cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name mute_shift_hold_$hold_buffers -net_name mute_shift_hold_net_$hold_buffers
        incr hold_buffers
        estimate_parasitics -placement
    }
    if {$slack < $hold_margin} {
        puts $log "shift hold $pin still [format %.3f $slack] ns after $count delay cells"
    }
}
puts $log "shift hold delay cells $hold_buffers"

# LEGALIZATION
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
if {[llength $new_cells]} {
    set locked [lock_outside_window $block $new_cells 15000 5440]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $reports/scan_check.rpt
global_connect
estimate_parasitics -placement
link_report $log after $changed_links

write_changes $block $before $pins_before [read_changes $out/place] $out/scan
close $log
write_db $out/mute_scan.odb
