# ECO REPAIRS THAT THE RESIZER'S OWN MODEL MISSES
# Sourced by flow/eco.tcl.

# SLEW REPAIR ON THE EXTRACTED WIRES
# repair_design finds a slew violation from the extracted parasitics but
# judges its fix on its own Steiner-tree estimate of the wire: on the second
# round of eco-03, place8553/X (a buf_4 with 0.18 pF of routed wire to an
# SRAM din0 pin 433 um away, 1.13 ns at that pin at ss) read 0.091 pF and
# 0.52 ns in that estimate, and the net was left as it was; 69 of 80 pins over
# the limit at ss stayed so. Each pass here reads the pins over the limit less
# the margin from the timing on the extracted parasitics and sizes each one's
# driver up by one step of its family. A driver that has no larger size (the
# a21oi_4, nand3_4 and buf_16 drivers of eco-03's probe 5, which left 46 pins
# over the limit before its route and 58 after it, worst 1.26 ns), and a port
# cell, which stays where it stands, get a buffer instead: a buf_8 (a buf_16
# after a buffer of size 12 or more) halfway between the driver and the
# centre of the net's loads, driving all of the loads. A net so split is not
# split again in the same session (::eco_split_nets), since its extracted
# wire no longer matches its pins. Macros, clock nets and the cells of nets
# kept out of the repair ('keep_cells', by database name) stay as they are;
# port cells ('port_cells') are not resized. Up to 'passes' passes; returns
# the number of cells sized up and buffers put in, and writes each change to
# 'report'.
proc eco_slew_limit {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "eco: $sdc sets no max_transition on the design"
    }
    return $limit
}

proc eco_slew_violators {limit margin file} {
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition $limit [current_design]
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            close $channel
            error "eco: unparsed line in $file: $line"
        }
    }
    close $channel
    return $pins
}

proc eco_next_size {master dont_use} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells */${family}*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $name -> other]} {
            continue
        }
        if {[lsearch -exact $dont_use $name] >= 0 || $other <= $size} {
            continue
        }
        if {$best eq "" || $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

set ::eco_split_nets [dict create]
set ::eco_new_nets [dict create]
set ::eco_split_count 0

proc eco_split_net {block net_name db_net driver_iterm sta_driver master is_port_cell report_channel pass} {
    set db_inst_driver [$driver_iterm getInst]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$driver_iterm getAvgXY] found dx dy
    if {!$found} {
        return ""
    }
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$db_net getITerms] {
        if {$iterm eq $driver_iterm || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    # A logic cell at its largest size gets the buffer beside it, so that it
    # drives a short net and the buffer the whole wire. A buffer at its
    # largest size, and a port cell, get it halfway to the loads' centre.
    set core [$block getCoreArea]
    set buffer sky130_fd_sc_hd__buf_8
    if {[regexp {buf_(12|16)$} $master]} {
        set buffer sky130_fd_sc_hd__buf_16
    }
    if {[regexp {__(clk)?buf_[0-9]+$} $master] || $is_port_cell} {
        set tx [expr {($dx + $sx / $count) / 2.0}]
        set ty [expr {($dy + $sy / $count) / 2.0}]
    } else {
        set tx $dx
        set ty $dy
    }
    set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, $tx))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, $ty))}]
    set name [$db_net getName]
    # insert_buffer refuses a net whose driver is dont_touch (RSZ-3003), as
    # the port cells are: the mark is lifted for the insertion alone, and the
    # port cell itself is neither moved nor resized.
    set kept [$db_inst_driver isDoNotTouch]
    if {$kept} {
        unset_dont_touch $sta_driver
    }
    set failed [catch {insert_buffer -net $net_name -buffer_cell $buffer \
                  -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_slew_buffer -net_name eco_slew_net} inst]
    if {$kept} {
        set_dont_touch $sta_driver
    }
    if {$failed} {
        puts $report_channel "pass $pass: $name not split: $inst"
        return ""
    }
    set db_inst [sta::sta_to_db_inst $inst]
    dict set ::eco_split_nets $name 1
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::eco_split_nets [$net getName] 1
            dict set ::eco_new_nets [$net getName] 1
        }
    }
    incr ::eco_split_count
    puts $report_channel [format "pass %d: %s split by %s %s at (%.1f, %.1f), driver %s, %d loads" $pass $name \
        [$db_inst getName] $buffer [expr {$x / $dbu}] [expr {$y / $dbu}] $master $count]
    return [$db_inst getName]
}

proc eco_repair_slew_extracted {block sdc margin passes keep_cells port_cells dont_use report} {
    set limit [eco_slew_limit $sdc]
    set channel [open $report a]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set pins [eco_slew_violators $limit $margin $report.pass$pass]
        set drivers [dict create]
        set skipped 0
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                # A port: its net's cell is a port cell, judged at its own pins.
                incr skipped
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                incr skipped
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            set driver_iterm ""
            foreach iterm [$db_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend driver_iterm $iterm
                }
            }
            if {[llength $driver_iterm] != 1} {
                incr skipped
                continue
            }
            set db_inst [$driver_iterm getInst]
            set inst_name [$db_inst getName]
            if {[dict exists $drivers $inst_name] || [dict exists $keep_cells $inst_name]
                || [$db_net getSigType] eq "CLOCK" || [dict exists $::eco_split_nets [$db_net getName]]} {
                continue
            }
            dict set drivers $inst_name [list $db_inst $db_net $driver_iterm [get_full_name $pin] [get_full_name $net] \
                [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
        }
        set changed 0
        dict for {inst_name entry} $drivers {
            lassign $entry db_inst db_net driver_iterm pin_name net_name sta_inst
            set master [[$db_inst getMaster] getName]
            set bigger ""
            if {![dict exists $port_cells $inst_name] && ![[$db_inst getMaster] isBlock]} {
                set bigger [eco_next_size $master $dont_use]
            }
            if {$bigger ne ""} {
                replace_cell $sta_inst [lindex [get_lib_cells */$bigger] 0]
                puts $channel "pass $pass: $inst_name $master -> $bigger (pin $pin_name)"
                incr changed
                continue
            }
            if {[eco_split_net $block $net_name $db_net $driver_iterm $sta_inst $master [dict exists $port_cells $inst_name] $channel $pass] ne ""} {
                incr changed
            } else {
                puts $channel "pass $pass: $inst_name $master: no larger size and no load to split at (pin $pin_name)"
            }
        }
        puts $channel "pass $pass: [llength $pins] pins over [expr {100 - $margin}]% of $limit ns, $changed drivers sized up or split, $skipped pins without a driving cell"
        incr total $changed
        if {$changed == 0} {
            break
        }
    }
    set remaining [llength [eco_slew_violators $limit 0 $report.remaining]]
    puts $channel "changed $total"
    puts $channel "nets_split_in_session $::eco_split_count"
    puts $channel "pins_over_limit_after $remaining"
    close $channel
    return $total
}

# NETS OVER A LIMIT, FOR THE ELECTRICAL ROUND
# The pins over the capacitance limit on the extracted parasitics, parsed
# from report_check_types; a line that names a violation and does not parse
# stops the round.
proc eco_cap_violators {file} {
    report_check_types -max_capacitance -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            close $channel
            error "eco: unparsed line in $file: $line"
        }
    }
    close $channel
    return $pins
}

# The database name of the net on a pin or port named as the timer names it.
proc eco_net_of_pin {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set port [get_ports -quiet $pin_name]
        if {$port eq ""} {
            error "eco: $pin_name is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $port]
    }
    if {$net eq ""} {
        return ""
    }
    return [[sta::sta_to_db_net $net] getName]
}

# The signal nets with a pin over the slew limit less 'margin' percent or
# over the capacitance limit on the extracted parasitics, as a dict by
# database name, each written to 'report' with its pins. The electrical round
# routes each of them again inside the box of its pins, since on such a net
# the extracted wire may be a detour that a larger driver alone does not
# mend (layout-1.1-07: net15340, 2,069 um of wire for pins 245 um apart).
# Clock nets are listed and left to the clock tree.
proc eco_nets_over_limits {block sdc margin report} {
    set limit [eco_slew_limit $sdc]
    set slew_pins [eco_slew_violators $limit $margin $report.slew]
    set cap_pins [eco_cap_violators $report.cap]
    set nets [dict create]
    set channel [open $report w]
    puts $channel "# net kind pin"
    foreach kind {slew cap} pins [list $slew_pins $cap_pins] {
        foreach pin_name $pins {
            set name [eco_net_of_pin $pin_name]
            if {$name eq ""} {
                puts $channel "- $kind $pin_name (no net)"
                continue
            }
            if {[[$block findNet $name] getSigType] eq "CLOCK"} {
                puts $channel "$name $kind $pin_name (clock net, left as it is)"
                continue
            }
            dict set nets $name 1
            puts $channel "$name $kind $pin_name"
        }
    }
    puts $channel "nets [dict size $nets]"
    close $channel
    return $nets
}

# The driver of each pin over the capacitance limit on the extracted
# parasitics is sized up by one step of its family unless it was sized
# already in this session ('before' holds each cell's master and place before
# the repair); a port cell, a cell without a larger size and a cell of a net
# kept out are treated as eco_repair_slew_extracted treats them. Returns the
# number of drivers sized up or split.
proc eco_repair_cap_extracted {block before keep_cells port_cells dont_use report} {
    set channel [open $report w]
    set pins [eco_cap_violators $report.pins]
    set changed 0
    foreach pin_name $pins {
        set name [eco_net_of_pin $pin_name]
        if {$name eq ""} {
            puts $channel "$pin_name: no net"
            continue
        }
        set db_net [$block findNet $name]
        set driver_iterm {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver_iterm $iterm
            }
        }
        if {[llength $driver_iterm] != 1} {
            puts $channel "$pin_name: net $name has [llength $driver_iterm] driving cell pins, left as it is"
            continue
        }
        set db_inst [$driver_iterm getInst]
        set inst_name [$db_inst getName]
        set master [[$db_inst getMaster] getName]
        if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] ne $master} {
            puts $channel "$pin_name: $inst_name sized already ($master)"
            continue
        }
        if {[dict exists $keep_cells $inst_name] || [$db_net getSigType] eq "CLOCK"
            || [dict exists $::eco_split_nets $name] || [[$db_inst getMaster] isBlock]} {
            puts $channel "$pin_name: $inst_name ($master) left as it is"
            continue
        }
        set sta_net [sta::find_net $name]
        set sta_inst [get_cells -of_objects [get_pins -of_objects $sta_net -filter "direction==output"]]
        set bigger ""
        if {![dict exists $port_cells $inst_name]} {
            set bigger [eco_next_size $master $dont_use]
        }
        if {$bigger ne ""} {
            replace_cell $sta_inst [lindex [get_lib_cells */$bigger] 0]
            puts $channel "$pin_name: $inst_name $master -> $bigger"
            incr changed
        } elseif {[eco_split_net $block [get_full_name $sta_net] $db_net $driver_iterm $sta_inst $master \
                       [dict exists $port_cells $inst_name] $channel 1] ne ""} {
            incr changed
        } else {
            puts $channel "$pin_name: $inst_name $master: no larger size and no load to split at"
        }
    }
    puts $channel "changed $changed"
    close $channel
    return $changed
}

# GLOBAL ROUTES THAT RUN FAR LONGER THAN BEFORE
# The incremental global route gives some nets in the congested spot of the
# channel routes of several times their length (eco-03: _071947_, guides of
# 207 um before and 1,856 um after; 19 nets more than doubled), and the
# detailed route follows those guides. Such a net keeps the new route's li1
# guides at its pins and gets, in place of its other guides, one guide on
# each of met1 to met4 over the box of its pins, widened by one global-route
# cell and snapped to the global-route grid, in which the detailed router
# finds its own path. 'before' holds each net's guide length in database
# units before the route. Both nets of each split that the slew repair
# makes ('always', by name) get such guides whatever their length. The net
# from the driver to its new buffer: in the first run with that repair
# (eco-04) the incremental route gave them guides of about 5,100 um for pins
# 520 um apart down the AXI gap, and 4.5 to 6.5 ns of slew at ss once routed.
# The net from the new buffer to the loads keeps the old net's name, and its
# guide length before the route is that of the old, longer net: in signoff-08
# the incremental route gave net15346 (eco_slew_buffer15385, a buf_16 at the
# foot of the AXI gap, to six nand2_1 and a diode, pins 341 um apart in
# half-perimeter) 3,464 um of guides, which were not boxed since the old net
# had run down the gap; routed, it carried 0.49 pF and left 1.25 to 1.27 ns
# of slew at six pins at ss, the only pins over the limit in that run.
# The SRAMs block met1 and met2 over their whole outline and met3 over most of
# it, and their supply pins fill much of met4, so a box that covers a macro
# gives guides where few or no wires may run. In layout-1.1-05 nine such nets
# (net15221, whose box of 566 x 469 um covers
# u_predistorter.gen_tap[0].u_table_bank0.u_macro) ended the ECO route with
# 275 shorts against that macro on met1 and met2 after 54 iterations; with
# only met4 left over the macro, the route stood at 2,154 violations after 6
# iterations, 1,034 of them on met4 and 545 against the macro. The box
# therefore leaves out, on every layer, the global-route cells that lie inside
# a macro by more than one cell (eco_box_minus_macros), so the cells at a
# macro's edge, where its pins are, keep every layer. Where that splits the
# box, met4 keeps the whole box and only met1 to met3 leave the macro out.
# Returns the names of the nets so treated.
proc eco_guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

# The rectangles of the box {x0 y0 x1 y1} outside the rectangles of
# 'holes', as vertical slabs.
proc eco_box_minus_macros {box holes} {
    lassign $box bx0 by0 bx1 by1
    set xs [list $bx0 $bx1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        foreach x [list $hx0 $hx1] {
            if {$x > $bx0 && $x < $bx1} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set covered {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $xa && $hx1 >= $xb && $hy1 > $by0 && $hy0 < $by1} {
                lappend covered [list [expr {max($hy0, $by0)}] [expr {min($hy1, $by1)}]]
            }
        }
        set y $by0
        foreach interval [lsort -integer -index 0 $covered] {
            lassign $interval ya yb
            if {$ya > $y} {
                lappend rects [list $xa $y $xb $ya]
            }
            set y [expr {max($y, $yb)}]
        }
        if {$y < $by1} {
            lappend rects [list $xa $y $xb $by1]
        }
    }
    return $rects
}

# Whether the rectangles 'rects' form one connected region, two rectangles
# being joined where they share an edge of some length or overlap.
proc eco_rects_connected {rects} {
    set count [llength $rects]
    if {$count == 0} {
        return 0
    }
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $rects $j] bx0 by0 bx1 by1
            set ox [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set oy [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {($ox >= 0 && $oy > 0) || ($ox > 0 && $oy >= 0)} {
                set a $i
                while {$parent($a) != $a} { set a $parent($a) }
                set b $j
                while {$parent($b) != $b} { set b $parent($b) }
                set parent($a) $b
            }
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        lappend roots $a
    }
    return [expr {[llength [lsort -unique $roots]] == 1}]
}

proc eco_guard_detours {block nets before always report} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco: the database has no global-route grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set layers {}
    foreach name {met1 met2 met3 met4} {
        lappend layers [$tech findLayer $name]
    }
    set li1 [$tech findLayer li1]
    set dbu [$block getDbUnitsPerMicron]
    # The global-route cells inside each macro by more than one cell.
    set holes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set hx0 [expr {$x0 + (int(ceil(double([$bbox xMin] - $x0) / $pitch_x)) + 1) * $pitch_x}]
        set hy0 [expr {$y0 + (int(ceil(double([$bbox yMin] - $y0) / $pitch_y)) + 1) * $pitch_y}]
        set hx1 [expr {$x0 + (int(floor(double([$bbox xMax] - $x0) / $pitch_x)) - 1) * $pitch_x}]
        set hy1 [expr {$y0 + (int(floor(double([$bbox yMax] - $y0) / $pitch_y)) - 1) * $pitch_y}]
        if {$hx1 > $hx0 && $hy1 > $hy0} {
            lappend holes [list $hx0 $hy0 $hx1 $hy1]
        }
    }
    if {[llength $holes] == 0} {
        error "eco: no macro found for the guides to leave out"
    }
    set split_boxes 0
    set clipped_layers [list [$tech findLayer met1] [$tech findLayer met2] [$tech findLayer met3]]
    set channel [open $report w]
    puts $channel "# net guide_um_before guide_um_after pin_box_um"
    set treated {}
    foreach net $nets {
        set name [$net getName]
        set new [eco_guide_length $net]
        set old 0
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
        }
        if {![dict exists $always $name] && ($old == 0 || $new <= 1.5 * $old + 50 * $dbu)} {
            continue
        }
        set xmin ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {$xmin eq ""} {
                lassign [list $x $y $x $y] xmin ymin xmax ymax
            } else {
                set xmin [expr {min($xmin, $x)}]
                set ymin [expr {min($ymin, $y)}]
                set xmax [expr {max($xmax, $x)}]
                set ymax [expr {max($ymax, $y)}]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                set xmin [expr {min($xmin, $x)}]
                set ymin [expr {min($ymin, $y)}]
                set xmax [expr {max($xmax, $x)}]
                set ymax [expr {max($ymax, $y)}]
            }
        }
        if {$xmin eq ""} {
            continue
        }
        set gx0 [expr {max([$die xMin], $x0 + (int(floor(double($xmin - $x0) / $pitch_x)) - 1) * $pitch_x)}]
        set gy0 [expr {max([$die yMin], $y0 + (int(floor(double($ymin - $y0) / $pitch_y)) - 1) * $pitch_y)}]
        set gx1 [expr {min([$die xMax], $x0 + (int(floor(double($xmax - $x0) / $pitch_x)) + 2) * $pitch_x)}]
        set gy1 [expr {min([$die yMax], $y0 + (int(floor(double($ymax - $y0) / $pitch_y)) + 2) * $pitch_y)}]
        set kept {}
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq $li1} {
                set box [$guide getBox]
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        $net clearGuides
        foreach box $kept {
            odb::dbGuide_create $net $li1 $li1 [odb::new_Rect {*}$box] 0
        }
        set outside [eco_box_minus_macros [list $gx0 $gy0 $gx1 $gy1] $holes]
        set split [expr {![eco_rects_connected $outside]}]
        if {$split} {
            incr split_boxes
        }
        foreach layer $layers {
            if {!$split || [lsearch -exact $clipped_layers $layer] >= 0} {
                foreach rect $outside {
                    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0
                }
            } else {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
            }
        }
        puts $channel [format "%s %.1f %.1f %.1fx%.1f" $name [expr {double($old) / $dbu}] [expr {double($new) / $dbu}] \
            [expr {double($gx1 - $gx0) / $dbu}] [expr {double($gy1 - $gy0) / $dbu}]]
        lappend treated $name
    }
    puts $channel "boxes_split_by_a_macro $split_boxes"
    puts $channel "nets_given_box_guides [llength $treated]"
    close $channel
    return $treated
}
