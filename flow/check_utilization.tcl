set final_path $::env(UTILIZATION_DB)
set scan_path $::env(UTILIZATION_SCAN_DB)
set floorplan_path $::env(UTILIZATION_FLOORPLAN)
set report_path $::env(UTILIZATION_REPORT)
set tolerance $::env(UTILIZATION_TOLERANCE)
set target 0.48
set halo 10.0
set started [clock seconds]

# INPUTS
foreach path [list $final_path $scan_path $floorplan_path] {
    if {![file exists $path]} {
        puts "FAIL utilization: $path is missing"
        exit 1
    }
}

# DATABASES
proc open_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "FAIL utilization: $path holds no design"
        exit 1
    }
    return [$chip getBlock]
}

# Filler cells are left out, since they only close the rows.
proc cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $area
}

# CELL AREAS
set scan_block [open_block $scan_path]
set final_block [open_block $final_path]
set scan_area [cell_area $scan_block]
set final_area [cell_area $final_block]

# FREE AREA
# The core less every macro with its halo. The halos are clipped to the core
# and merged on a grid of their edges, so one that overlaps another or the
# core edge is not taken twice.
set dbu [$final_block getDbUnitsPerMicron]
set core [$final_block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set boxes {}
foreach inst [$final_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list \
        [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}] \
        [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}] \
        [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}] \
        [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]]
}
if {![llength $boxes]} {
    puts "FAIL utilization: $final_path has no macro"
    exit 1
}

set xs {}
set ys {}
foreach box $boxes {
    lassign $box left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set blocked [expr {$blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                break
            }
        }
    }
}
set free_area [expr {$core_area - $blocked}]
set utilization [expr {$scan_area / $free_area}]
set final_utilization [expr {$final_area / $free_area}]

# FLOORPLAN REPORT
# The floorplan stage's own figures must agree with those measured here.
set keys {
    cell_area_um2 utilization_target die_um core_um macro_halo_area_um2 free_area_um2
    utilization halo_um arrangement rejected channel_um axi_gap_um macro
}
set floorplan [dict create]
set channel [open $floorplan_path]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] ni $keys} {
        puts "FAIL utilization: unparsed line in $floorplan_path: $line"
        exit 1
    }
    dict set floorplan [lindex $line 0] [lrange $line 1 end]
}
close $channel
set failures {}
foreach {key measured allowed} [list cell_area_um2 $scan_area 0.1 macro_halo_area_um2 $blocked 1.0 \
    free_area_um2 $free_area 1.0 halo_um $halo 0.0] {
    if {![dict exists $floorplan $key] || ![string is double -strict [dict get $floorplan $key]]} {
        puts "FAIL utilization: $floorplan_path has no figure $key"
        exit 1
    }
    set reported [dict get $floorplan $key]
    if {abs($reported - $measured) > $allowed + 1e-9} {
        lappend failures [format "%s is %.1f in the floorplan report and %.1f here" $key $reported $measured]
    }
}
if {abs($utilization - $target) > $tolerance} {
    lappend failures [format "utilization %.4f is more than %.3f from %.2f" $utilization $tolerance $target]
}

# REPORT
set report [open $report_path w]
puts $report [format "scan_cell_area_um2 %.1f" $scan_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report "macros [llength $boxes]"
puts $report [format "macro_halo_area_um2 %.1f" $blocked]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "target %.2f tolerance %.3f" $target $tolerance]
puts $report [format "final_cell_area_um2 %.1f" $final_area]
puts $report [format "final_utilization %.4f" $final_utilization]
puts $report "session_seconds [expr {[clock seconds] - $started}]"
foreach message $failures {
    puts $report "error $message"
}
set line [format "utilization %.4f of %.1f um2 free (target %.2f within %.3f), final cell area %.4f of it" \
    $utilization $free_area $target $tolerance $final_utilization]
if {[llength $failures]} {
    set line "FAIL $line"
} else {
    set line "PASS $line"
}
puts $report $line
close $report
puts $line
foreach message $failures {
    puts "  $message"
}
exit [expr {[llength $failures] ? 1 : 0}]
