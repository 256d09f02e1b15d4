# CHANGE LISTS
# Fill cells are left out, since the route stage places the fill again.

proc read_lines {path} {
    set channel [open $path]
    set text [string trim [read $channel]]
    close $channel
    if {$text eq ""} {
        return {}
    }
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    if {[llength $lines]} {
        puts $channel [join $lines "\n"]
    }
    close $channel
}

proc is_fill {inst} {
    return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

# Each cell's master, place and orientation.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

# Each signal net's pins.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The patch's own lists as the changes before the first layout stage.
proc patch_changes {block patch} {
    set changes [dict create added [dict create] removed {} moved [dict create] resized [dict create] nets [dict create]]
    foreach line [read_lines $patch/cells_added.txt] {
        dict set changes added [lindex [split $line] 0] 1
    }
    dict set changes removed [read_lines $patch/cells_removed.txt]
    foreach name [read_lines $patch/nets_rewired.txt] {
        dict set changes nets $name 1
    }
    foreach net [$block getNets] {
        if {[string match eco_mute_net_* [$net getName]]} {
            dict set changes nets [$net getName] 1
        }
    }
    return $changes
}

proc read_changes {prefix} {
    set changes [dict create added [dict create] removed {} moved [dict create] resized [dict create] nets [dict create]]
    foreach line [read_lines ${prefix}_cells_added.txt] {
        dict set changes added [lindex [split $line] 0] 1
    }
    dict set changes removed [read_lines ${prefix}_cells_removed.txt]
    foreach line [read_lines ${prefix}_cells_moved.txt] {
        set fields [split $line]
        dict set changes moved [lindex $fields 0] [lrange $fields 2 4]
    }
    foreach line [read_lines ${prefix}_cells_resized.txt] {
        set fields [split $line]
        dict set changes resized [lindex $fields 0] [lindex $fields 1]
    }
    foreach name [read_lines ${prefix}_nets_changed.txt] {
        dict set changes nets $name 1
    }
    return $changes
}

# Locks every placed cell but the named ones and those within the window of
# one of them, and returns the locked cells.
proc lock_outside_window {block names window_x window_y} {
    set bin_size 20000
    set bins [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "lock_outside_window: no cell $name"
        }
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y]
    }
    set changed [dict create]
    foreach name $names {
        dict set changed $name 1
    }
    set locked {}
    set free 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        set bx [expr {$x / $bin_size}]
        set by [expr {$y / $bin_size}]
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1 && !$near} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1 && !$near} {incr j} {
                if {![dict exists $bins "$i,$j"]} {
                    continue
                }
                foreach point [dict get $bins "$i,$j"] {
                    lassign $point cx cy
                    if {abs($cx - $x) <= $window_x && abs($cy - $y) <= $window_y} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            incr free
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "lock_outside_window: [llength $names] changed cells, $free neighbours free, [llength $locked] locked"
    return $locked
}

# Writes the lists of a stage from the state before it (cells and net pins)
# and the changes of the stages before, and returns the figures.
proc write_changes {block before pins_before previous prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set prev_added [dict get $previous added]
    set prev_moved [dict get $previous moved]
    set prev_resized [dict get $previous resized]
    set nets [dict create]
    foreach name [dict keys [dict get $previous nets]] {
        if {[$block findNet $name] ne "NULL"} {
            dict set nets $name 1
        }
    }
    set added {}
    set moved {}
    set resized {}
    set present [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set state [list $master $x $y [$inst getOrient]]
        set stage_changed [expr {![dict exists $before $name] || [dict get $before $name] ne $state}]
        if {$stage_changed} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                }
            }
        }
        if {[dict exists $prev_added $name] || ![dict exists $before $name]} {
            lappend added [format "%s %s %.3f %.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            continue
        }
        lassign [dict get $before $name] start_master start_x start_y
        if {[dict exists $prev_moved $name]} {
            lassign [dict get $prev_moved $name] start_x start_y
            set start_x [expr {round($start_x * $dbu)}]
            set start_y [expr {round($start_y * $dbu)}]
        }
        if {[dict exists $prev_resized $name]} {
            set start_master [dict get $prev_resized $name]
        }
        if {$x != $start_x || $y != $start_y} {
            lappend moved [format "%s %s %.3f %.3f %.3f %.3f" $name $master [expr {$start_x / double($dbu)}] \
                [expr {$start_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {$master ne $start_master} {
            lappend resized "$name $start_master $master"
        }
    }
    set removed [dict get $previous removed]
    dict for {name state} $before {
        if {![dict exists $present $name] && ![dict exists $prev_added $name]} {
            lappend removed "$name [lindex $state 0]"
        }
    }
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    write_lines ${prefix}_cells_added.txt $added
    write_lines ${prefix}_cells_removed.txt $removed
    write_lines ${prefix}_cells_moved.txt $moved
    write_lines ${prefix}_cells_resized.txt $resized
    write_lines ${prefix}_nets_changed.txt [lsort [dict keys $nets]]
    set figures [list "cells_added [llength $added]" "cells_removed [llength $removed]" "cells_moved [llength $moved]" \
        "cells_resized [llength $resized]" "nets_changed [dict size $nets]"]
    write_lines ${prefix}_summary.txt $figures
    puts "changes: [join $figures {, }]"
    return $figures
}
