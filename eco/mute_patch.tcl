set start $::env(ECO_START_DB)
set cones $::env(ECO_CONES_DIR)/cones.txt
set out $::env(ECO_PATCH_DIR)
set prefix eco_mute

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $out

# CONES
# The records of the synthesized cones: new and removed state cells, targets,
# gates, their connections and the leaves where the cones end. Names hold no
# spaces but may hold backslashes, so lines are split and never read as lists.
set channel [open $cones]
set records [split [string trim [read $channel]] "\n"]
close $channel

set new_cells {}
set removed_cells {}
set targets {}
set gates {}
set connections {}
set leaves [dict create]
foreach record $records {
    set fields [split $record]
    switch [lindex $fields 0] {
        new {lappend new_cells [lrange $fields 1 2]}
        removed {lappend removed_cells [lindex $fields 1]}
        target {lappend targets [lrange $fields 1 3]}
        cell {lappend gates [lrange $fields 1 2]}
        connect {lappend connections [lrange $fields 1 3]}
        leaf {dict set leaves [lindex $fields 1] [lrange $fields 2 end]}
        default {error "patch: unknown record $record"}
    }
}
if {![llength $targets]} {
    error "patch: $cones names no target"
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: instance $name is not in the database"
    }
    return $inst
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "patch: cell $name is not in the database's libraries"
    }
    return $master
}

proc unique_name {kind name} {
    global block
    if {[$block find$kind $name] ne "NULL"} {
        error "patch: the database already has [string tolower $kind] $name"
    }
    return $name
}

# NEW STATE CELLS
# A new flop gets the scan twin that flow/scan.tcl gives, under its
# synthesized name. Its scan enable is connected once it has a position, and
# SCD stays open until the chains are stitched again.
set added {}
foreach cell $new_cells {
    lassign $cell name master_name
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> base]} {
        error "patch: new state cell $name is a $master_name, which has no scan twin"
    }
    lappend added [odb::dbInst_create $block [find_master sky130_fd_sc_hd__s$base] [unique_name Inst $name]]
}

# LEAVES
# Each leaf is a net of the database: a cut point's net (behind a new
# inverter where the cut is complementary), an input port's net, or the net
# on an output pin of a flop, latch, clock gate or macro. The flow puts one buffer
# behind each input port and behind some macro outputs, and a leaf there is
# taken after that buffer, so that the port or macro pin keeps its one load.
proc after_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
        return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} {
        return $net
    }
    set output [$buffer findITerm X]
    if {[$output getNet] eq "NULL"} {
        return $net
    }
    return [$output getNet]
}

set net_count 0
proc new_net {} {
    global block prefix net_count
    incr net_count
    return [odb::dbNet_create $block [unique_name Net ${prefix}_net_$net_count]]
}

set nets [dict create]
set rewired {}
set inverter_count 0
dict for {name leaf} $leaves {
    lassign $leaf kind owner pin
    if {$kind in {net inverted}} {
        set net [$block findNet $owner]
        if {$net eq "NULL"} {
            error "patch: cut point net $owner is not in the database"
        }
        lappend rewired $owner
        if {$kind eq "inverted"} {
            incr inverter_count
            set inverter [odb::dbInst_create $block [find_master sky130_fd_sc_hd__inv_1] \
                [unique_name Inst ${prefix}_inverter_$inverter_count]]
            [$inverter findITerm A] connect $net
            set net [new_net]
            [$inverter findITerm Y] connect $net
            lappend added $inverter
        }
        dict set nets $name $net
        continue
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "patch: input port $owner is not in the database"
        }
        dict set nets $name [after_buffer [$bterm getNet]]
        lappend rewired [[dict get $nets $name] getName]
        continue
    }
    set inst [find_inst $owner]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "patch: $owner has no output pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
    }
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
        set net [after_buffer $net]
    }
    dict set nets $name $net
    lappend rewired [$net getName]
}

# GATES
set gate_count 0
set copies [dict create]
foreach gate $gates {
    lassign $gate name master_name
    incr gate_count
    set inst [odb::dbInst_create $block [find_master $master_name] [unique_name Inst ${prefix}_$gate_count]]
    dict set copies $name $inst
    lappend added $inst
}

proc cone_net {name} {
    global nets
    if {![dict exists $nets $name]} {
        dict set nets $name [new_net]
    }
    return [dict get $nets $name]
}

foreach connection $connections {
    lassign $connection gate pin net
    set iterm [[dict get $copies $gate] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $gate has no pin $pin"
    }
    $iterm connect [cone_net $net]
}

# TARGETS
# Each target pin leaves its old net for the cone's net. The old net goes to
# the sweep.
set dead_nets {}
set changed [dict create]
foreach target $targets {
    lassign $target owner pin net
    set inst [find_inst $owner]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "patch: $owner has no input pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
        lappend rewired [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [cone_net $net]
    dict lappend changed $owner $pin
}

# REMOVED STATE CELLS
set removed {}
foreach name $removed_cells {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    error "patch: removed state cell $name still drives [[$other getInst] getName]"
                }
            }
        }
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend dead_nets [$iterm getNet]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# SWEEP
# A gate whose outputs drive no pin and no port is removed, and the nets of
# its inputs are looked at in turn. Nets go by name, since a net may be
# destroyed while it waits. Antenna diodes are no load, and go with the net
# that they guard. Flops, latches, clock gates and macros are never swept: a
# state cell that drives nothing stays until the synthesis drops it.
proc is_diode {inst} {
    return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

set state_types [dict create]
set channel [open $::env(ECO_COMPARE_DIR)/state_types.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set state_types {*}[split $line]
}
close $channel
proc is_state {inst} {
    global state_types
    return [expr {[[$inst getMaster] isBlock] || [dict exists $state_types [[$inst getMaster] getName]]}]
}

set added_names [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set swept {}
set dead_names [lmap net $dead_nets {$net getName}]
while {[llength $dead_names]} {
    set name [lindex $dead_names end]
    set dead_names [lrange $dead_names 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [loads_of $net]} {
        continue
    }
    set doomed {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lappend doomed $inst
        } elseif {[$iterm isOutputSignal] && ![is_state $inst] && ![dict exists $added_names [$inst getName]]} {
            set driving 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads_of [$output getNet]]} {
                    set driving 1
                }
            }
            if {!$driving} {
                lappend doomed $inst
            }
        }
    }
    foreach inst $doomed {
        set touched {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        lappend rewired {*}$touched
        odb::dbInst_destroy $inst
        foreach touched_name $touched {
            set other [$block findNet $touched_name]
            if {$other eq "NULL"} {
                continue
            }
            if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
                odb::dbNet_destroy $other
            } else {
                lappend dead_names $touched_name
            }
        }
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}


# FIRST POSITIONS
# On a placed database each new cell starts at the weighted mean position of
# the placed cells and pins on its nets, found again over a few passes so that
# a gate deep in a cone follows its neighbours, and goes to the nearest row. It
# is not legal there: the placement stage legalizes it. Each net weighs one
# in all, shared among its other pins (the clique model), so that a net of
# many loads, such as a split net, does not draw its cells into one cluster:
# a split multiplexer then stands by its flop and its released next state.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed 1
foreach target $targets {
    if {![[find_inst [lindex $target 0]] isPlaced] && [lindex $target 0] ni [lmap cell $new_cells {lindex $cell 0}]} {
        set placed 0
    }
}

set positions [dict create]
if {$placed} {
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $added {
            set sum_x 0.0
            set sum_y 0.0
            set count 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set points {}
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $positions [$neighbour getName]]} {
                        lappend points [dict get $positions [$neighbour getName]]
                    } elseif {[$neighbour isPlaced] && ![dict exists $added_names [$neighbour getName]]} {
                        lappend points [center $neighbour]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
                if {![llength $points]} {
                    continue
                }
                set weight [expr {1.0 / [llength $points]}]
                foreach point $points {
                    lassign $point x y
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                    set count [expr {$count + $weight}]
                }
            }
            if {$count > 0} {
                dict set positions [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    }
    foreach inst $added {
        if {![dict exists $positions [$inst getName]]} {
            error "patch: no placed neighbour found for [$inst getName]"
        }
        lassign [dict get $positions [$inst getName]] x y
        set best ""
        foreach row $rows {
            lassign $row row_x row_y row_end orient spacing
            set row_x [expr {max($row_x, min($x - [[$inst getMaster] getWidth] / 2, $row_end - [[$inst getMaster] getWidth]))}]
            set row_x [expr {$row_x - ($row_x - [lindex $row 0]) % $spacing}]
            set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_x $row_y $orient]
            }
        }
        lassign $best distance row_x row_y orient
        $inst setOrient $orient
        $inst setLocation $row_x $row_y
        $inst setPlacementStatus PLACED
    }
}

# SCAN ENABLE
# A new flop takes the scan enable net of the nearest scan flop, a leaf of the
# scan enable tree on a placed database.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] ne "NULL"
        && ![dict exists $added_names [$inst getName]]} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    error "patch: no scan flop with a scan enable net in $start"
}
foreach inst [lrange $added 0 [expr {[llength $new_cells] - 1}]] {
    set nearest [lindex $scan_flops 0]
    if {$placed} {
        lassign [center $inst] x y
        set best ""
        foreach flop $scan_flops {
            lassign [center $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $flop
            }
        }
    }
    [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
    lappend rewired [[[$nearest findITerm SCE] getNet] getName]
}

# SUPPLIES
global_connect
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "patch: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# CHECKS
# Every target sits on its cone's net, every net that the patch drives has
# exactly one driver, and every input of a new cell is connected but the scan
# data input of a new flop.
foreach target $targets {
    lassign $target owner pin net
    if {[[[find_inst $owner] findITerm $pin] getNet] ne [dict get $nets $net]} {
        error "patch: $owner/$pin is not on the net of its cone"
    }
}
dict for {name net} $nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "patch: net [$net getName] has $drivers drivers"
    }
}
set new_names [lmap cell $new_cells {lindex $cell 0}]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && !([$inst getName] in $new_names && $pin eq "SCD")} {
            error "patch: input [$inst getName]/$pin is not connected"
        }
    }
}

# LISTS AND DATABASE
proc write_list {path lines} {
    set channel [open $path w]
    if {[llength $lines]} {
        puts $channel [join $lines "\n"]
    }
    close $channel
}

proc kind_of {master_name} {
    global state_types
    if {[dict exists $state_types $master_name]} {
        return [dict get $state_types $master_name]
    }
    return gate
}

set added_lines {}
foreach inst $added {
    set line "[$inst getName] [[$inst getMaster] getName]"
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
        append line [format " %.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    lappend added_lines $line
}
set changed_lines {}
set counts [dict create register 0 clock_gate 0 latch 0 macro 0 other 0]
dict for {owner pins} $changed {
    if {$owner ni $new_names} {
        set master_name [[[find_inst $owner] getMaster] getName]
        lappend changed_lines "$owner $master_name [kind_of $master_name] [lsort -unique $pins]"
        dict incr counts [kind_of $master_name]
    }
}
set new_lines [lmap inst [lrange $added 0 [expr {[llength $new_cells] - 1}]] {
    string cat [$inst getName] " " [[$inst getMaster] getName]
}]
set removed_lines [lmap cell [concat $removed $swept] {join $cell " "}]

# The nets of the start database that gained or lost a pin: their wires are
# the ones that the routing stage renews.
set rewired_lines {}
foreach name [lsort -unique $rewired] {
    if {[$block findNet $name] ne "NULL" && ![string match ${prefix}_net_* $name]} {
        lappend rewired_lines $name
    }
}

write_list $out/cells_added.txt $added_lines
write_list $out/nets_rewired.txt $rewired_lines
write_list $out/cells_removed.txt $removed_lines
write_list $out/registers_changed.txt [lsort $changed_lines]
write_list $out/registers_new.txt $new_lines
set summary [list \
    "registers_new [llength $new_cells]" \
    "registers_changed [dict get $counts register]" \
    "clock_gates_changed [dict get $counts clock_gate]" \
    "latches_changed [dict get $counts latch]" \
    "macros_changed [dict get $counts macro]" \
    "registers_removed [llength $removed]" \
    "cells_added [llength $added]" \
    "gates_added $gate_count" \
    "inverters_added $inverter_count" \
    "cut_points [llength [lsearch -all -regexp [dict values $leaves] {^(net|inverted) }]]" \
    "cells_removed [llength $removed_lines]" \
    "gates_swept [llength $swept]" \
    "nets_added $net_count" \
    "nets_rewired [llength $rewired_lines]" \
    "first_positions [expr {$placed ? "placed" : "none"}]"]
write_list $out/summary.txt $summary
puts "patch: [join $summary {, }]"

write_db $out/maroon_dpd_mute.odb
