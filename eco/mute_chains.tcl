set database $::env(ECO_CHAINS_DB)
set report_path $::env(ECO_CHAINS_REPORT)

# The report is written only when every chain is whole, so that the scan
# simulation never reads the order of an older database.
file delete -force $report_path $report_path.new
if {![file exists $database]} {
    puts "FAIL chains: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL chains: $database holds no design"
    exit 1
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk ctrl_clk fb_clk}
set problems {}

# CELL CLASSES
# The classes of tests/scan/scan_sim.py, so that the trace here and its trace
# of the netlist pass the same cells.
set classes [dict create]

proc cell_class {inst} {
    global classes
    set master [[$inst getMaster] getName]
    if {[dict exists $classes $master]} {
        return [dict get $classes $master]
    }
    set base [regsub {^sky130_fd_sc_hd__} $master ""]
    if {$base eq $master} {
        set class macro
    } elseif {[regexp {^(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p)_\d+$} $base]} {
        set class buffer
    } elseif {[regexp {^(inv|clkinv|clkinvlp|bufinv)_\d+$} $base]} {
        set class inverter
    } elseif {[regexp {^s?dlclkp_\d+$} $base]} {
        set class clock_gate
    } elseif {[regexp {^s?e?df\w+_\d+$} $base]} {
        set class flop
    } elseif {[regexp {^dl[xr]\w+_\d+$} $base]} {
        set class latch
    } else {
        set class logic
    }
    dict set classes $master $class
    return $class
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# SCAN LOADS
# The SCD pins and scan_out ports that a net reaches through buffers and
# inverters alone, as a list of {flop instance} and {port name}.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set class [cell_class $inst]
            set pin [[$iterm getMTerm] getName]
            if {$class eq "flop" && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$class in {buffer inverter} && $pin eq "A"} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

proc load_name {load} {
    lassign $load kind object
    return [expr {$kind eq "port" ? $object : [$object getName]}]
}

# CLOCK ROOTS
# Back from a clock pin through buffers, inverters and clock gates to the
# input port, or the first other cell on the way.
set roots [dict create]

proc clock_root {net} {
    global roots
    set path {}
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set root "an open net"
            break
        }
        set name [$net getName]
        if {[dict exists $roots $name]} {
            set root [dict get $roots $name]
            break
        }
        lappend path $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root "an undriven net"
            break
        }
        set inst [$driver getInst]
        switch [cell_class $inst] {
            buffer - inverter { set net [[$inst findITerm A] getNet] }
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            default {
                set root "[$inst getName] ([[$inst getMaster] getName])"
                break
            }
        }
    }
    if {$root eq ""} {
        set root "a path of more than 64 cells"
    }
    foreach name $path {
        dict set roots $name $root
    }
    return $root
}

proc flop_clock {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    if {$pin eq "NULL"} {
        return "no clock pin"
    }
    return [clock_root [$pin getNet]]
}

# CHAINS
# From scan_in[k] to the first SCD, from each flop's Q or Q_N to the next SCD,
# and from the last flop to scan_out[k]. A link that reaches no load or two,
# another chain's port or a flop seen before breaks the chain there.
set owner [dict create]
set chains {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set flops {}
    set complete 0
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        lappend problems "chain $chain has no scan_in or scan_out port"
        lappend chains [list $flops 0]
        continue
    }
    set loads [scan_loads [$input getNet]]
    set from "scan_in\[$chain\]"
    while 1 {
        if {[llength $loads] != 1} {
            set names [lmap load $loads {load_name $load}]
            lappend problems "chain $chain: $from reaches [llength $loads] scan inputs or ports [join $names {, }]"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain: $from reaches $object"
            } else {
                set complete 1
            }
            break
        }
        set name [$object getName]
        if {[dict exists $owner $name]} {
            lappend problems "chain $chain reaches $name a second time (first in chain [dict get $owner $name])"
            break
        }
        dict set owner $name $chain
        lappend flops $object
        set from $name
        set loads {}
        foreach pin {Q Q_N} {
            set iterm [$object findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$iterm getNet]]
            }
        }
    }
    lappend chains [list $flops $complete]
}

# CHAIN CLOCKS
set clocks {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] flops complete
    set found [lsort -unique [lmap inst $flops {flop_clock $inst}]]
    lappend clocks [join $found ", "]
    if {![llength $flops]} {
        lappend problems "chain $chain has no flops"
    } elseif {$found ne [list [lindex $chain_clocks $chain]]} {
        lappend problems "chain $chain is clocked by [join $found {, }], not [lindex $chain_clocks $chain]"
    }
}

# FLOPS OUTSIDE THE CHAINS
set outside 0
set flop_count 0
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "flop"} {
        incr flop_count
    }
    if {$class ni {flop latch} || [dict exists $owner [$inst getName]]} {
        continue
    }
    incr outside
    if {$outside <= 10} {
        set what [expr {[$inst findITerm SCD] eq "NULL" ? "$class without scan input" : "scan flop"}]
        lappend problems "[$inst getName] ([[$inst getMaster] getName], $what) is in no chain"
    }
}
if {$outside > 10} {
    lappend problems "[expr {$outside - 10}] more flops or latches are in no chain"
}

# REPORT
# The format of flow/scan_stitch.tcl, which tests/scan/scan_sim.py reads.
if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL chains: $problem"
    }
    puts "FAIL chains: [llength $problems] problems in $database"
    exit 1
}
set channel [open $report_path.new w]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain 0]
    lappend lengths [llength $flops]
    puts $channel "chain $chain clock [lindex $clocks $chain] length [llength $flops] last [[lindex $flops end] getName]"
    foreach inst $flops {
        puts $channel "  [$inst getName]"
    }
}
close $channel
file rename -force $report_path.new $report_path
puts "PASS chains: [llength $chains] chains from scan_in to scan_out, lengths [join $lengths { }], $flop_count flops, order in $report_path"
