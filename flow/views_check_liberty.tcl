source flow/views.tcl
set netlist $::env(VIEWS_NETLIST)
set checked $::env(VIEWS_CHECKED)
set report $::env(VIEWS_REPORT)
set clocks {core_clk ctrl_clk fb_clk}
set failures {}

# PARSE
# Every line of a model must open or close a group or set an attribute.
proc parse_liberty {file} {
    set channel [open $file]
    set number 0
    set stack {}
    set model [dict create library "" cells {} pins {} voltage "" temperature ""]
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^([A-Za-z_][A-Za-z0-9_]*) *\(([^()]*)\) *\{$} $line -> group argument]} {
            set argument [string trim $argument " \""]
            lappend stack [list $group $argument]
            switch -- $group {
                library {
                    dict set model library $argument
                }
                cell {
                    dict lappend model cells $argument
                }
                pin {
                    set pin $argument
                    dict set model pins $pin [dict create direction "" clock false arcs {}]
                }
                timing {
                    set arc [dict create type "" related "" delay ""]
                }
            }
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*) *: *([^;]*?) *;?$} $line -> name value]} {
            set value [string trim $value "\""]
            set group [lindex $stack end 0]
            if {$group eq "pin" && $name eq "direction"} {
                dict set model pins $pin direction $value
            } elseif {$group eq "pin" && $name eq "clock"} {
                dict set model pins $pin clock $value
            } elseif {$group eq "timing" && $name eq "timing_type"} {
                dict set arc type $value
            } elseif {$group eq "timing" && $name eq "related_pin"} {
                dict set arc related $value
            } elseif {$group eq "library" && $name eq "nom_voltage"} {
                dict set model voltage $value
            } elseif {$group eq "library" && $name eq "nom_temperature"} {
                dict set model temperature $value
            }
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*) *\((.*)\) *;$} $line -> name value]} {
            if {$name eq "values" && [lindex $stack end 0] eq "cell_rise" && [dict get $arc delay] eq ""} {
                dict set arc delay [lindex [split [string trim $value " \""] ","] 0]
            }
        } elseif {$line eq "\}"} {
            if {![llength $stack]} {
                close $channel
                error "views: $file line $number: closes more groups than it opens"
            }
            if {[lindex $stack end 0] eq "timing"} {
                dict set model pins $pin arcs [linsert [dict get $model pins $pin arcs] end $arc]
            }
            set stack [lrange $stack 0 end-1]
        } else {
            close $channel
            error "views: $file line $number: unparsed '$line'"
        }
    }
    close $channel
    if {[llength $stack]} {
        error "views: $file ends inside [lindex $stack end 0]"
    }
    return $model
}

# EACH CORNER
set ports [netlist_ports $netlist]
set arc_counts {}
set arc_tables {}
set unconstrained {}
foreach {corner file} $checked {
    set model [parse_liberty $file]
    set pins [dict get $model pins]

    tee -variable messages [list read_liberty $file]
    require_clean "read_liberty $file" $messages

    if {[dict get $model library] ne "maroon_dpd_$corner"} {
        lappend failures "$corner: library is '[dict get $model library]'"
    }
    if {[dict get $model cells] ne "maroon_dpd"} {
        lappend failures "$corner: cells '[dict get $model cells]', not maroon_dpd alone"
    }

    # The operating point names the corner whose cells were loaded.
    if {![regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> negative degrees volts hundredths]} {
        error "views: corner name '$corner' gives no operating point"
    }
    set temperature [expr {($negative eq "n" ? -1 : 1) * [scan $degrees %d]}]
    set voltage "$volts.$hundredths"
    if {![string is double -strict [dict get $model temperature]] || abs([dict get $model temperature] - $temperature) > 0.01 \
            || ![string is double -strict [dict get $model voltage]] || abs([dict get $model voltage] - $voltage) > 0.001} {
        lappend failures "$corner: operating point [dict get $model voltage] V [dict get $model temperature] C"
    }

    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            lappend failures "$corner: port $port has no pin"
            continue
        }
        if {$port ni {VDD VSS} && [dict get $pins $port direction] ne $direction} {
            lappend failures "$corner: pin $port is [dict get $pins $port direction], the netlist says $direction"
        }
        if {$port ni {VDD VSS} && ![llength [dict get $pins $port arcs]]} {
            dict set unconstrained $port 1
        }
    }
    dict for {pin fields} $pins {
        if {![dict exists $ports $pin]} {
            lappend failures "$corner: pin $pin is no port of $netlist"
        }
    }

    # ARCS
    # Each arc is keyed by its pin, type and related pin, with its first
    # cell_rise value as the delay.
    set arcs {}
    set related_clocks {}
    dict for {pin fields} $pins {
        foreach arc [dict get $fields arcs] {
            dict set arcs [list $pin [dict get $arc type] [dict get $arc related]] [dict get $arc delay]
            dict incr arc_counts "$corner [dict get $arc type]"
            dict set related_clocks [dict get $arc related] 1
        }
    }
    dict set arc_tables $corner $arcs
    dict set arc_counts "$corner total" [dict size $arcs]
    if {![dict size $arcs]} {
        lappend failures "$corner: no arcs"
    }
    foreach clock $clocks {
        if {![dict exists $pins $clock] || [dict get $pins $clock clock] ne "true"} {
            lappend failures "$corner: $clock is not a clock pin"
        }
        if {![dict exists $related_clocks $clock]} {
            lappend failures "$corner: no arc is related to $clock"
        }
    }
}

# SAME ARCS AT EVERY CORNER
set corners [dict keys $arc_tables]
set first [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    foreach key [dict keys [dict get $arc_tables $first]] {
        if {![dict exists $arc_tables $corner $key]} {
            lappend failures "[join $key] at $first, not at $corner"
        }
    }
    foreach key [dict keys [dict get $arc_tables $corner]] {
        if {![dict exists $arc_tables $first $key]} {
            lappend failures "[join $key] at $corner, not at $first"
        }
    }
}

# CORNER ORDER
# The corners are listed from slow to fast, and each clock-to-output delay at
# the smallest load must shrink along the list. A model written with another
# corner's cells loaded fails here.
set compared 0
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    dict for {key delay} [dict get $arc_tables $slower] {
        if {[lindex $key 1] ni {rising_edge falling_edge} || ![dict exists $arc_tables $faster $key]} {
            continue
        }
        incr compared
        set fast_delay [dict get $arc_tables $faster $key]
        if {$fast_delay >= $delay} {
            lappend failures "[lindex $key 0] from [lindex $key 2]: $fast_delay ns at $faster, $delay ns at $slower"
        }
    }
}

# REPORT
set channel [open $report w]
foreach {corner file} $checked {
    puts $channel "liberty $corner $file"
}
puts $channel "ports [dict size $ports]"
puts $channel "ports_without_arcs [dict size $unconstrained] [lsort -dictionary [dict keys $unconstrained]]"
dict for {key count} $arc_counts {
    puts $channel "arcs $key $count"
}
puts $channel "corner_order_compared $compared"
puts $channel "failures [llength $failures]"
foreach failure [lrange $failures 0 19] {
    puts $channel "  $failure"
}
close $channel

if {[llength $failures]} {
    puts "FAIL views liberty [join $corners {, }]: [llength $failures] faults, first: [lindex $failures 0] (see $report)"
    exit 1
}
set totals {}
foreach corner $corners {
    lappend totals "[dict get $arc_counts "$corner total"] arcs at $corner"
}
set order [expr {[llength $corners] > 1 ? ", $compared clock-to-output arcs in corner order" : ""}]
puts "PASS views liberty: [dict size $ports] ports and the three clocks, [join $totals {, }]$order"
