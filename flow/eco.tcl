source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc

# TIMING ECO ON THE ROUTED DATABASE
# One round: extracted parasitics of each corner, setup and hold repair,
# legalization of the new and resized cells only, new wires for every net
# whose pins moved, an incremental detailed route, fill and extraction again.
# The stage reads 7_route.odb and writes 7_eco.odb with its SPEF, which the
# finishing stage takes in its place.
read_db $out/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
foreach corner $corners {
    read_spef -corner $corner $out/7_route_$corner.spef
}

# Each cell's master and place before the repair, so that the nets of new,
# resized and moved cells can be told afterwards.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set channel [open $reports/eco_changes.txt w]
puts $channel "cells_changed $changed_cells"
puts $channel "nets_rewired [dict size $changed_nets]"
close $channel

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_check.rpt
write_db $out/7_eco.odb

set rules [dict create $slow_corner max tt_025C_1v80 nom $fast_corner min]
define_process_corner -ext_model_index 0 X
dict for {corner rule} $rules {
    extract_parasitics -ext_model_file $kit/rcx/rules.openrcx.sky130A.$rule.calibre
    write_spef $out/7_eco_$corner.spef
    file delete [$block getName].totCap
}
