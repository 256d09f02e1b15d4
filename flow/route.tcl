source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc

read_db $out/7_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
read_guides $out/7_route.guide

# DETAILED ROUTING
set route_arguments [list -output_drc $reports/route_drc.rpt -output_maze $out/7_route_maze.log \
    -drc_report_iter_step 5 -verbose 1]
# The report of an older run is removed first, so the figures count only this
# route's violations.
file delete -force $reports/route_drc.rpt
detailed_route {*}$route_arguments
write_db $out/7_route_detailed.odb

