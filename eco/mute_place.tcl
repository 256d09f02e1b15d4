source flow/platform.tcl
source flow/rows.tcl
source eco/mute_lists.tcl
set patch $::env(ECO_PATCH_DIR)
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports
file mkdir $reports

read_db $patch/maroon_dpd_mute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set added [dict create]
foreach line [read_lines $patch/cells_added.txt] {
    dict set added [lindex [split $line] 0] 1
}
set new_flops [lmap line [read_lines $patch/registers_new.txt] {lindex [split $line] 0}]
if {![llength $new_flops]} {
    error "mute_place: $patch/registers_new.txt names no flop"
}
set before [cell_states $block]
set pins_before [net_pins $block]
set log [open $reports/place.txt w]

# FILLERS
# The start database is filled; the new cells stand on the fillers.
remove_fillers

# CLOCK LEAVES
# The patch connects a new flop to the root of its clock or to the output of
# its clock gate. It moves to the nearest leaf of that tree with room for one
# more sink, since a leaf of the tree takes at most eight (flow/cts.tcl), and
# within 150 um, the builder's distance between buffers. Only if no leaf
# qualifies does the flop get a new leaf buffer, driven from the net above
# the nearest leaf.
set leaf_limit 8
set leaf_reach [expr {150 * $dbu}]
set row_boxes [row_boxes $block]

proc is_clock_buffer {inst} {
    return [regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Leaf nets below a clock net, through clock buffers only, so that a leaf
# behind another clock gate is never taken.
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                if {[[$inst findITerm X] getNet] ne "NULL"} {
                    lappend queue [[$inst findITerm X] getNet]
                }
            } else {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc pin_distance {first second} {
    lassign [$first getAvgXY] found x0 y0
    lassign [$second getAvgXY] found x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set leaf_buffers 0
foreach name $new_flops {
    set flop [$block findInst $name]
    set clock_pin [$flop findITerm CLK]
    set root [$clock_pin getNet]
    set candidates {}
    foreach leaf [clock_leaves $root] {
        lappend candidates [list [pin_distance [$leaf getFirstOutput] $clock_pin] $leaf]
    }
    if {![llength $candidates]} {
        error "mute_place: $name: no leaf below [$root getName]"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate distance leaf
        if {$distance > $leaf_reach} {
            break
        }
        if {[llength [sinks_of $leaf]] < $leaf_limit} {
            set chosen $leaf
            break
        }
    }
    $clock_pin disconnect
    if {$chosen ne ""} {
        $clock_pin connect $chosen
        puts $log [format "clock %s: leaf %s of %s, %.1f um from its driver %s, %d sinks now" $name [$chosen getName] \
            [$root getName] [expr {$distance / double($dbu)}] [[[$chosen getFirstOutput] getInst] getName] \
            [llength [sinks_of $chosen]]]
        continue
    }
    lassign [lindex $candidates 0] distance nearest
    set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    set master [[[$nearest getFirstOutput] getInst] getMaster]
    set buffer [odb::dbInst_create $block $master mute_leaf_buffer_$leaf_buffers]
    set leaf [odb::dbNet_create $block mute_leaf_clock_$leaf_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $clock_pin connect $leaf
    lassign [$clock_pin getAvgXY] found x y
    lassign [nearest_row_point $row_boxes $x $y [$master getWidth]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] 1
    incr leaf_buffers
    puts $log [format "clock %s: no leaf within 150 um with room, new leaf buffer %s on %s" $name [$buffer getName] \
        [$parent getName]]
}

# RESETS
# The patch gives a new flop a copy of its domain's reset bypass. The flop
# moves to the nearest net of the existing reset tree that carries the same
# function, and the copy, which then drives nothing, is swept. Two nets carry
# the same function when their drivers, seen through buffers, are the same
# cells (drive strength aside) on the same leaves.
proc is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc signature {net depth} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port:[$bterm getName]"
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?df|s?dl|s?edf|sdlclkp|dlclkp)} $master] || $depth > 6} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]=[signature [$iterm getNet] [expr {$depth + 1}]]"
        }
    }
    regsub {_\d+$} $master {} function
    return "$function\([join [lsort $inputs] ,]\)"
}

set reset_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [dict exists $added [$inst getName]] || [$pin getNet] eq "NULL"} {
        continue
    }
    dict set reset_nets [[$pin getNet] getName] [$pin getNet]
}
set signatures [dict create]
dict for {net_name net} $reset_nets {
    dict lappend signatures [signature $net 0] $net
}
set dead_nets {}
foreach name $new_flops {
    set pin [[$block findInst $name] findITerm RESET_B]
    set copy [$pin getNet]
    set function [signature $copy 0]
    if {![dict exists $signatures $function]} {
        error "mute_place: $name: no reset net of the start database carries $function"
    }
    set best ""
    foreach net [dict get $signatures $function] {
        set distance [pin_distance [$net getFirstOutput] $pin]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance net
    $pin disconnect
    $pin connect $net
    lappend dead_nets [$copy getName]
    puts $log [format "reset %s: %s, %.1f um from its driver %s, in place of the copied %s" $name [$net getName] \
        [expr {$distance / double($dbu)}] [[[$net getFirstOutput] getInst] getName] \
        [[[$copy getFirstOutput] getInst] getName]]
}

# Only cells of the patch are swept here.
set swept {}
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets end]]
    set dead_nets [lrange $dead_nets 0 end-1]
    if {$net eq "NULL" || [llength [sinks_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![dict exists $added [$inst getName]]} {
            error "mute_place: [$net getName] lost its loads, and its driver [$inst getName] is not a cell of the patch"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead_nets [[$iterm getNet] getName]
            }
        }
        lappend swept [$inst getName]
        dict unset added [$inst getName]
        puts $log "reset copy swept: [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    set net [$block findNet [$net getName]]
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# LEGALIZATION
# The new cells and the unchanged cells within the window of them may move,
# every other cell is locked. ECO_PLACE_WINDOW gives the window in x and y
# (database units): that of flow/eco.tcl, 15 um and two rows, or 0 0, which
# locks every unchanged cell, so that the new cells take free sites and no
# other cell's nets need new wires.
set window $::env(ECO_PLACE_WINDOW)
if {[llength $window] != 2 || ![string is integer -strict [lindex $window 0]]
    || ![string is integer -strict [lindex $window 1]]} {
    error "mute_place: ECO_PLACE_WINDOW is '$window', not two integers"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked [lock_outside_window $block [dict keys $added] {*}$window]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/place_check.rpt
global_connect

# CHANGE LISTS
write_changes $block $before $pins_before [patch_changes $block $patch] $out/place
close $log
write_db $out/mute_place.odb
