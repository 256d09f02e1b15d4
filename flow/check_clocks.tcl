set kit $::env(KIT_DIR)
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set database $::env(CLOCKS_DB)
set parasitics $::env(CLOCKS_PARASITICS) ;# a SPEF file, or "placement"
set report_path $::env(CLOCKS_REPORT)
set max_slew $::env(CLOCKS_MAX_SLEW)
set register_slew $::env(CLOCKS_REGISTER_SLEW)
set typical_corner tt_025C_1v80
set clocks {core_clk ctrl_clk fb_clk}
set sdc constraints/maroon_dpd_$mode.sdc
set session "clocks $mode $corner"
set started [clock seconds]

# INPUTS
set inputs [list $database $sdc $kit/lib/sky130_fd_sc_hd__$corner.lib $kit/macro/${sram_master}_TT_1p8V_25C.lib]
if {$parasitics ne "placement"} {
    lappend inputs $parasitics
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL $session: $path is missing"
        exit 1
    }
}

# DESIGN AND CONSTRAINTS
# One corner only, because with several loaded OpenSTA mixes their clock
# latencies. The SDC is read before the parasitics, since a load that it sets
# after them is timed wrongly until they are read again.
define_corners $corner
read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $kit/macro/${sram_master}_TT_1p8V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The placement estimate serves only to develop on a database before routing,
# and its result is never a sign-off figure.
if {$parasitics eq "placement"} {
    source $kit/platform/setRC.tcl
    estimate_parasitics -placement
    set source_note "placement estimate"
} else {
    read_spef $parasitics
    set source_note [file tail $parasitics]
}
# A tree net that the SPEF lacks would be timed without its wire, so its
# driver fails the check.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}

# TREE TRAVERSAL
# Cells other than buffers, inverters and clock gates are passed only where
# their output carries the clock, so a clock used as data ends there.
proc cell_kind {cell} {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        return macro
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return other
}

proc tree_pins {source} {
    set found [list [list $source port]]
    set pending [list [get_nets [get_full_name $source]]]
    set visited [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set name [get_full_name $net]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        foreach pin [get_pins -of_objects $net] {
            set cell [get_cells -of_objects $pin]
            set kind [cell_kind $cell]
            if {[get_property $pin direction] eq "output"} {
                lappend found [list $pin $kind]
                continue
            }
            if {$kind ne "macro" && [get_property $pin is_register_clock]} {
                set kind register
            }
            lappend found [list $pin $kind]
            if {$kind in {register macro}} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next in {"" NULL}} {
                    continue
                }
                if {$kind eq "other" && ![llength [get_property $output clocks]]} {
                    continue
                }
                lappend pending $next
            }
        }
    }
    return $found
}

# MEASUREMENT
# A sink's arrival is taken midway between its early and late arrival, so
# the 5% derates of the SDC cancel.
set measured [dict create]
set over [dict create]
set violations {}
set reached [dict create]
set failures {}
foreach clock $clocks {
    set clock_object [get_clocks $clock]
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set sources [get_property $clock_object sources]
    if {[llength $sources] != 1} {
        lappend failures "$clock has [llength $sources] sources"
        continue
    }
    set arrivals [dict create register {} macro {}]
    set slews [dict create]
    foreach entry [tree_pins [lindex $sources 0]] {
        lassign $entry pin kind
        set name [get_full_name $pin]

        # Slew
        set slew [get_property $pin slew_max]
        dict lappend slews $kind [list $slew $name]
        set limit $max_slew
        if {$kind in {register macro} && $corner eq $typical_corner} {
            set limit [expr {min($max_slew, $register_slew)}]
        }
        if {$slew > $limit} {
            lappend violations [list $slew $limit $clock $kind $name]
            dict incr over $clock,$kind
        }

        # Annotation
        if {[get_property $pin direction] eq "output" || $kind eq "port"} {
            if {[dict exists $unannotated $name]} {
                lappend failures "$name drives an unannotated $clock net"
            }
        }

        # Sink arrival
        if {$kind ni {register macro}} {
            continue
        }
        dict set reached $name $clock
        set clock_names {}
        foreach arriving [get_property $pin clocks] {
            lappend clock_names [get_name $arriving]
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$clock ni $clock_names || ![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend failures "$name lies on the $clock tree but no $clock edge arrives"
            continue
        }
        dict lappend arrivals $kind [expr {($early + $late) / 2.0 - $edge_time}]
    }
    dict set measured $clock arrivals $arrivals
    dict set measured $clock slews $slews
}

# REGISTERS OUTSIDE THE TREES
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
        continue
    }
    if {[llength [get_property $pin clocks]]} {
        lappend failures "$name has a clock but lies on no traced tree"
    } else {
        incr unclocked
    }
}

# REPORT
proc statistics {values} {
    if {![llength $values]} {
        return {0 - - - -}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

set report [open $report_path w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "parasitics $source_note"
puts $report [format "slew_limit_ns %.3f" $max_slew]
if {$corner eq $typical_corner} {
    puts $report [format "register_slew_limit_ns %.3f" $register_slew]
}
puts $report "unclocked_register_pins $unclocked"
puts $report "session_seconds [expr {[clock seconds] - $started}]"

# Insertion delay and skew
set summary [dict create]
puts $report ""
puts $report "INSERTION DELAY AND SKEW (ns)"
puts $report [format "%-9s %-8s %6s %7s %7s %7s %7s" clock sinks count min mean max skew]
foreach clock [dict keys $measured] {
    foreach kind {register macro} {
        set figures [statistics [dict get $measured $clock arrivals $kind]]
        puts $report [format "%-9s %-8s %6s %7s %7s %7s %7s" $clock $kind {*}$figures]
        if {$kind eq "register"} {
            lassign $figures count low mean high skew
            dict set summary $clock [list $mean $skew]
            if {!$count} {
                lappend failures "$clock reaches no register"
            }
        }
    }
}

# Slew by pin kind
puts $report ""
puts $report "CLOCK SLEW (ns)"
puts $report [format "%-9s %-8s %6s %7s %6s  %s" clock pins count worst over "worst pin"]
foreach clock [dict keys $measured] {
    set worst_register 0.0
    foreach kind {port buffer gate other register macro} {
        if {![dict exists $measured $clock slews $kind]} {
            continue
        }
        set entries [lsort -real -decreasing -index 0 [dict get $measured $clock slews $kind]]
        lassign [lindex $entries 0] worst pin
        set count_over [expr {[dict exists $over $clock,$kind] ? [dict get $over $clock,$kind] : 0}]
        puts $report [format "%-9s %-8s %6d %7.3f %6d  %s" $clock $kind [llength $entries] $worst $count_over $pin]
        if {$kind in {register macro}} {
            set worst_register [expr {max($worst_register, $worst)}]
        }
    }
    dict lappend summary $clock $worst_register
}

# Worst pins
puts $report ""
puts $report "PINS OVER LIMIT"
set violations [lsort -real -decreasing -index 0 $violations]
foreach entry [lrange $violations 0 19] {
    lassign $entry slew limit clock kind pin
    puts $report [format "%.3f over %.3f  %-8s %-8s %s" $slew $limit $clock $kind $pin]
}
set over_design 0
set over_register 0
foreach entry $violations {
    lassign $entry slew limit clock kind pin
    if {$slew > $max_slew} {
        incr over_design
    }
    if {$kind in {register macro} && $slew > $register_slew} {
        incr over_register
    }
}
puts $report "pins_over_slew_limit $over_design"
if {$corner eq $typical_corner} {
    puts $report "register_pins_over_register_limit $over_register"
}
foreach message $failures {
    puts $report "error $message"
}

# RESULT
set overview {}
dict for {clock figures} $summary {
    lassign $figures mean skew worst
    lappend overview [format "%s %s/%s/%.3f" $clock $mean $skew $worst]
}
set line "$session ($source_note): mean arrival/skew/worst sink slew in ns [join $overview {, }]"
if {[llength $violations] || [llength $failures]} {
    set line "FAIL $line, [llength $violations] pins over limit"
} else {
    set line "PASS $line"
}
puts $report $line
close $report
puts $line
foreach message [lrange $failures 0 9] {
    puts "  $message"
}
foreach entry [lrange $violations 0 9] {
    lassign $entry slew limit clock kind pin
    puts [format "  %.3f ns over %.3f at %s (%s, %s)" $slew $limit $pin $clock $kind]
}
exit [expr {[string match FAIL* $line] ? 1 : 0}]
