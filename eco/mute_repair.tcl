source flow/platform.tcl
source eco/mute_lists.tcl
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

# REPAIR OF THE PATCH BEFORE ITS ROUTE
# The patch's cells come at the sizes that its mapping gave them, and the
# mute abort's 178 loads hang on one nor2_1. Routed so, the first timing
# round of flow/eco.tcl found 157 slew and 13 capacitance violations and 135
# setup endpoints (worst -2.575 ns) on the extracted patch, and changed 1,111
# cells in the strip under the north macros, whose routes then took hours
# (runs/eco-mute-04.rst). As the release repairs slew and capacitance at
# placement and global route, before its detailed route, this stage repairs
# the patch on placement parasitics before the ECO's global route: every
# signal net that no patch cell touches is dont_touch, so repair_design sizes
# and buffers the patch's nets alone (and may size a start cell that drives
# one of them); the new and resized cells are then legalized with the start
# cells outside ECO_PLACE_WINDOW locked, as in the placement stage. Setup and
# hold stay with the timing rounds on the extracted route. Reads
# mute_scan.odb, writes mute_repair.odb, reports/repair.txt and the repair_
# change lists.
read_db $out/mute_scan.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/maroon_dpd_func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
# The cells that flow/eco.tcl keeps out of its repairs.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*
    */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set window $::env(ECO_PLACE_WINDOW)
if {[llength $window] != 2 || ![string is integer -strict [lindex $window 0]]
    || ![string is integer -strict [lindex $window 1]]} {
    error "mute_repair: ECO_PLACE_WINDOW is '$window', not two integers"
}

set changes [read_changes $out/scan]
set before [cell_states $block]
set pins_before [net_pins $block]
set log [open $reports/repair.txt w]

# The patch's nets: every signal net on a pin of a cell that the patch, the
# placement or the scan stage added.
set patch_nets [dict create]
foreach name [dict keys [dict get $changes added]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "mute_repair: added cell $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set patch_nets [$net getName] 1
        }
    }
}
if {![dict size $patch_nets]} {
    error "mute_repair: the added cells touch no signal net"
}
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
        continue
    }
    set_dont_touch [sta::find_net [$net getName]]
    incr kept
}
puts $log "patch nets free [dict size $patch_nets], other nets dont_touch $kept"

# Pins over the slew and capacitance limits, from the report written to
# the file given.
proc violators {report} {
    report_check_types -max_slew -max_capacitance -violators -format end > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set slew 0
    set cap 0
    set kind ""
    foreach line [split $text "\n"] {
        if {[string match "max slew*" $line]} {
            set kind slew
        } elseif {[string match "max capacitance*" $line]} {
            set kind cap
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$kind eq ""} {
                error "mute_repair: $report lists a violation under no limit"
            }
            incr $kind
        }
    }
    return [list $slew $cap]
}

estimate_parasitics -placement
lassign [violators $reports/repair_violators_before.txt] slew cap
puts $log "before: $slew pins over the slew limit, $cap over capacitance, worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns (placement parasitics)"
repair_design -slew_margin 20 -cap_margin 20
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# LEGALIZATION
# The new cells and the start cells that the repair resized.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
        continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    }
}
puts $log "repair: [llength $changed_cells] cells new or resized"
if {[llength $changed_cells]} {
    set locked [lock_outside_window $block $changed_cells {*}$window]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $reports/repair_check.rpt
global_connect
estimate_parasitics -placement
lassign [violators $reports/repair_violators_after.txt] slew cap
puts $log "after: $slew pins over the slew limit, $cap over capacitance, worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns (placement parasitics)"

write_changes $block $before $pins_before $changes $out/repair
close $log
write_db $out/mute_repair.odb
