set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_PARASITICS)
set run $::env(VIEWS_RUN)

# SOURCE
# Read-only git queries: no optional locks, so the index is never rewritten.
set commit [exec git rev-parse --short HEAD]
set changed [llength [split [string trim [exec git --no-optional-locks status --porcelain --untracked-files=no]] "\n"]]
set written [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set database_date [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
if {$run eq ""} {
    set run "not named"
}
if {$parasitics eq "spef"} {
    set wires "the extracted SPEF of each corner"
} else {
    set wires "the placement estimate, so the timing models and SDC figures are estimates and not for hand-off"
}

# CHECK RESULTS
# The sessions are those that make names in VIEWS_CHECK_SESSIONS; a missing
# log, or one without a PASS or FAIL line, stops the manifest.
if {![info exists ::env(VIEWS_CHECK_SESSIONS)] || [llength $::env(VIEWS_CHECK_SESSIONS)] == 0} {
    error "views manifest: VIEWS_CHECK_SESSIONS names no check session"
}
set results {}
foreach session $::env(VIEWS_CHECK_SESSIONS) {
    set name $work/logs/$session.log
    if {![file exists $name]} {
        error "views manifest: the log of $session ($name) is missing"
    }
    set channel [open $name]
    set found 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(PASS|FAIL) } $line]} {
            lappend results $line
            incr found
        }
    }
    close $channel
    if {$found == 0} {
        error "views manifest: $name has no PASS or FAIL line"
    }
}

# MANIFEST
set channel [open $views/README.txt w]
puts $channel "Maroon-DPD hand-off views"
puts $channel ""
puts $channel "Run $run, written $written by make views from commit $commit[expr {$changed ? " with $changed files changed in the checkout" : ""}]."
puts $channel "Database $database of $database_date."
puts $channel "Wire parasitics from $wires."
puts $channel ""
puts $channel [format "%-32s %12s  %s" file bytes md5]
foreach file [lsort [glob -directory $views -tails *]] {
    if {$file eq "README.txt"} {
        continue
    }
    set digest [lindex [exec md5sum [file join $views $file]] 0]
    puts $channel [format "%-32s %12d  %s" $file [file size [file join $views $file]] $digest]
}
puts $channel ""
puts $channel "Checks"
foreach line $results {
    puts $channel $line
}
close $channel
