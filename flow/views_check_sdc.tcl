source flow/platform.tcl
source flow/views.tcl
set mode $::env(VIEWS_MODE)
set view $::env(VIEWS_CHECKED)
set report $work/check_sdc_$mode.txt

# READ BACK
# The written view is read alone on the same database and parasitics, and
# must give the slack of the committed SDC at every port and register data
# pin.
read_db $database
read_parasitics $corners
tee -variable messages [list read_sdc $view]
require_clean "read_sdc $view" $messages
read_parasitics $corners
write_slack_figures $work/sdc_${mode}_view.txt

# COMPARISON
proc read_figures {file} {
    set figures {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> pin setup hold]} {
            error "views: $file: unparsed line '$line'"
        }
        dict set figures $pin [list $setup $hold]
    }
    close $channel
    return $figures
}

set committed [read_figures $work/sdc_${mode}_committed.txt]
set written [read_figures $work/sdc_${mode}_view.txt]
set tolerance 0.0005
set largest 0.0
set mismatches {}
dict for {pin slacks} $committed {
    if {![dict exists $written $pin]} {
        lappend mismatches "$pin missing"
        continue
    }
    foreach expected $slacks found [dict get $written $pin] check {setup hold} {
        if {$found eq $expected} {
            continue
        }
        if {[string is double -strict $expected] && [string is double -strict $found]} {
            set difference [expr {abs($found - $expected)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference <= $tolerance} {
                continue
            }
        }
        lappend mismatches "$pin $check $expected committed, $found in the view"
    }
}
if {[dict size $written] != [dict size $committed]} {
    lappend mismatches "[dict size $written] pins in the view, [dict size $committed] committed"
}

# REPORT
set channel [open $report w]
puts $channel "mode $mode"
puts $channel "view $view"
puts $channel "parasitics $parasitics"
puts $channel "pins_compared [dict size $committed]"
puts $channel [format "largest_difference_ns %.6f" $largest]
puts $channel "mismatches [llength $mismatches]"
foreach mismatch [lrange $mismatches 0 19] {
    puts $channel "  $mismatch"
}
close $channel

if {[llength $mismatches]} {
    puts "FAIL views sdc $mode: [llength $mismatches] of [dict size $committed] pins differ from the committed SDC, first [lindex $mismatches 0] (see $report)"
    exit 1
}
puts [format "PASS views sdc %s: setup and hold slack at %d pins as with the committed SDC, within %.4f ns" \
    $mode [dict size $committed] $largest]
