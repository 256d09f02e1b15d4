source flow/platform.tcl
source flow/eco_fixes.tcl
source eco/mute_lists.tcl
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

read_db $out/mute_repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/maroon_dpd_func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4

# INCREMENTAL GLOBAL ROUTE OF THE CHANGED NETS
# The nets that the patch, the placement, the scan and the repair stages changed lose
# their wires and get new global routes, with the congestion iterations of
# flow/eco.tcl. The incremental router reroutes a net only if its pins differ
# from those that it read when it started, and these changes were made in
# earlier sessions. Each net therefore has one pin taken off while the router
# starts, and put back after.
set route_scope $::env(ECO_ROUTE_SCOPE)
if {$route_scope ni {changed region full}} {
    error "mute_global_route: ECO_ROUTE_SCOPE is $route_scope, not changed, region or full"
}
set changes [read_changes $out/repair]
set nets {}
foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "mute_global_route: $out/repair_nets_changed.txt names $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
        lappend nets $net
    }
}
# REGION NETS
# The patch's cells stand in the strip under the north macros, whose routes
# the released layout filled. With the wires of every other net left in
# place, the incremental route of the changed nets overflowed there (2,861
# in all) and the detailed route did not converge (75,000 violations after
# its first pass, 22,000 after its fourth). Every signal net whose global
# route crosses a gcell that holds an added, moved or resized cell is
# therefore routed again with the changed nets, so that the global router
# plans the strip anew. Clock nets keep their wires.
set grid [$block getGCellGrid]
set grid_xs [$grid getGridX]
set grid_ys [$grid getGridY]
set pitch_x [expr {[lindex $grid_xs 1] - [lindex $grid_xs 0]}]
set pitch_y [expr {[lindex $grid_ys 1] - [lindex $grid_ys 0]}]
set region [dict create]
foreach name [concat [dict keys [dict get $changes added]] [dict keys [dict get $changes moved]] \
    [dict keys [dict get $changes resized]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "mute_global_route: changed cell $name is not in the database"
    }
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $pitch_x}]} {$column <= ([$box xMax] - 1) / $pitch_x} {incr column} {
        for {set row [expr {[$box yMin] / $pitch_y}]} {$row <= ([$box yMax] - 1) / $pitch_y} {incr row} {
            dict set region $column,$row 1
        }
    }
}

proc crosses_region {net} {
    global region pitch_x pitch_y
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set column [expr {[$box xMin] / $pitch_x}]} {$column <= ([$box xMax] - 1) / $pitch_x} {incr column} {
            for {set row [expr {[$box yMin] / $pitch_y}]} {$row <= ([$box yMax] - 1) / $pitch_y} {incr row} {
                if {[dict exists $region $column,$row]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set changed_names [dict create]
foreach net $nets {
    dict set changed_names [$net getName] 1
}
set region_nets 0
foreach net [expr {$route_scope eq "region" ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $changed_names [$net getName]]
        || ![llength [$net getITerms]] || ![crosses_region $net]} {
        continue
    }
    lappend nets $net
    incr region_nets
}

# A net without a global route yet (a net of the patch) counts its pins'
# half-perimeter as its length before, so that a detour of the incremental
# route gets a box guide as on a rewired net.
proc pin_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]}]
}

set guides_before [dict create]
set held {}
foreach net $nets {
    set length [eco_guide_length $net]
    if {$length == 0} {
        set length [pin_half_perimeter $net]
    }
    dict set guides_before [$net getName] $length
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        error "mute_global_route: [$net getName] has no cell pin"
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    lappend held [list $iterm $net]
}
global_route -start_incremental
foreach pin $held {
    lassign $pin iterm net
    $iterm connect $net
}
set marked [llength $held]
global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose

# A new route more than half as long again as the old one, and 50 um, gets a
# box guide over its pins (flow/eco_fixes.tcl). Existing wires count against
# the incremental route's capacity, so it detours more here than on a
# database without them.
# ECO_BOX_GUIDES=no keeps every global route as the router gave it.
set boxed {}
if {$::env(ECO_BOX_GUIDES) eq "yes"} {
    set boxed [eco_guard_detours $block $nets $guides_before [dict create] $reports/mute_detours.txt]
} elseif {$::env(ECO_BOX_GUIDES) ne "no"} {
    error "mute_global_route: ECO_BOX_GUIDES is $::env(ECO_BOX_GUIDES), not yes or no"
}
set unrouted {}
foreach net $nets {
    if {![llength [$net getGuides]]} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "mute_global_route: [llength $unrouted] changed nets have no global route, first [lindex $unrouted 0]"
}

# COMPLETE ROUTE
# A detailed route of the rerouted nets among the wires of all the others did
# not converge in the strip (runs/eco-mute-02.rst), nor did one of every net
# along the release's global routes of the others. With ECO_ROUTE_SCOPE=full
# every signal net loses its wires and the whole block is routed globally
# again with the settings of flow/global_route.tcl, which started the
# detailed route with as many violations as the release's own. Clock nets
# keep their wires. With region, the changed and strip nets alone are routed
# again, and with changed (the scope of the split patch, whose cells are
# fewer and remove none), the changed nets alone.
set wires_removed 0
if {$route_scope eq "full"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires_removed
        }
    }
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.10
    pin_access
    global_route -allow_congestion -verbose
}

# The detailed route (flow/eco_route.tcl) reads the count of changed cells.
set cells_changed [expr {[dict size [dict get $changes added]] + [llength [dict get $changes removed]]
    + [dict size [dict get $changes moved]] + [dict size [dict get $changes resized]]}]
set channel [open $reports/mute_first_changes.txt w]
puts $channel "cells_changed $cells_changed"
puts $channel "nets_rewired $marked"
puts $channel "region_gcells [dict size $region]"
puts $channel "region_nets_rerouted $region_nets"
puts $channel "route_scope $route_scope"
puts $channel "signal_nets_unwired $wires_removed"
puts $channel "nets_given_box_guides [llength $boxed]"
close $channel

write_db $out/mute_first_repaired.odb
