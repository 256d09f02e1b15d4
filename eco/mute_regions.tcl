source eco/mute_lists.tcl
set db_file $::env(ECO_REGIONS_DB)
set lists $::env(ECO_REGIONS_LISTS)
set out $::env(ECO_REGIONS_DIR)
file mkdir $out

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED REGIONS
# The added and moved cells are binned on a 100 um grid, and bins that touch,
# corners included, form one region, drawn with 20 um around its cells.
set bin [expr {100 * $dbu}]
set margin [expr {20 * $dbu}]
set boxes {}
foreach kind {cells_added cells_moved} {
    foreach line [read_lines $lists/$kind.txt] {
        set name [lindex [split $line] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "mute_regions: $lists/$kind.txt names $name, which $db_file does not hold"
        }
        set box [$inst getBBox]
        lappend boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} {
    error "mute_regions: $lists names no added or moved cell"
}
set bins [dict create]
foreach box $boxes {
    lassign $box kind x0 y0 x1 y1
    dict lappend bins "[expr {$x0 / $bin}],[expr {$y0 / $bin}]" $box
}
set seen [dict create]
set regions {}
foreach key [dict keys $bins] {
    if {[dict exists $seen $key]} {
        continue
    }
    set queue [list $key]
    dict set seen $key 1
    set members {}
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend members {*}[dict get $bins $current]
        lassign [split $current ,] bx by
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set next "[expr {$bx + $i}],[expr {$by + $j}]"
                if {[dict exists $bins $next] && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    set xs0 [lmap box $members {lindex $box 1}]
    set ys0 [lmap box $members {lindex $box 2}]
    set xs1 [lmap box $members {lindex $box 3}]
    set ys1 [lmap box $members {lindex $box 4}]
    lappend regions [list [llength $members] [expr {[tcl::mathfunc::min {*}$xs0] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys0] - $margin}] [expr {[tcl::mathfunc::max {*}$xs1] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys1] + $margin}]]
}

set channel [open $out/regions.txt w]
set index 0
foreach region [lsort -integer -decreasing -index 0 $regions] {
    lassign $region count x0 y0 x1 y1
    puts $channel [format "region_%02d %d %.2f %.2f %.2f %.2f" $index $count [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    incr index
}
close $channel
set channel [open $out/cells.txt w]
foreach box $boxes {
    lassign $box kind x0 y0 x1 y1
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $channel
write_def $out/layout.def
puts "mute_regions: $index regions"
