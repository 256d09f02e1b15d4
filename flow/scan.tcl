source flow/platform.tcl
set out $::env(DESIGN_DIR)

read_layout_views
read_verilog $out/1_synth.v
link_design maroon_dpd

# SCAN FLOP REPLACEMENT
# Each flop is rebuilt as its scan twin under the same name, with SCE on
# scan_en. SCD stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set missing {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend missing $master_name
        continue
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr replaced
}

if {[llength $missing]} {
    error "scan: no scan twin for [lsort -unique $missing]"
}

# REPORTS
set flops 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match sky130_fd_sc_hd__*sdf* [$master getName]]} {
        incr flops
    }
}
set report [open $out/reports/scan.txt w]
puts $report "flops_replaced $replaced"
puts $report "scan_flops $flops"
puts $report "cell_area_um2 [format %.1f $area]"
close $report
puts "scan: $replaced flops replaced, cell area [format %.1f $area] um2"

write_db $out/2_scan.odb
