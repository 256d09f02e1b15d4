# CHAIN PLAN
# Chains 0 to 5 take the core_clk flops, chain 6 the ctrl_clk flops and chain 7
# the fb_clk flops, so no chain changes clock. Every chain runs from its
# scan_in pin on the west edge to its scan_out pin on the east edge.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk ctrl_clk fb_clk}
set column_width 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [[$iterm getInst] getName] passes through $master"
        }
    }
    return ""
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine order: columns west to east, alternately up and down.
proc serpentine {flops} {
    global column_width
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set column [expr {int(floor($x / $column_width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# FLOPS BY CLOCK
set domain_flops [dict create core_clk {} ctrl_clk {} fb_clk {}]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain_flops $root]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domain_flops $root $inst
}

# CORE CHAINS
# The core flops are cut into six horizontal bands of equal count, one a chain.
set core_chains [llength [lsearch -all $chain_clocks core_clk]]
set keyed {}
foreach inst [dict get $domain_flops core_clk] {
    lappend keyed [list [lindex [center $inst] 1] $inst]
}
set by_height {}
foreach item [lsort -real -index 0 $keyed] {
    lappend by_height [lindex $item 1]
}
set count [llength $by_height]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_height $first $last]]
}
lappend chains [serpentine [dict get $domain_flops ctrl_clk]]
lappend chains [serpentine [dict get $domain_flops fb_clk]]

# CHAIN ENDS
# A chain that ended on a synchronizer's first stage would give that stage a
# second load, the scan_out pin. Such a flop moves one place up the chain.
set fixed {}
foreach chain $chains {
    set length [llength $chain]
    for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index != $length - 1} {
        set tail [lrange $chain $index end]
        set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
    }
    lappend fixed $chain
}
set chains $fixed

# STITCHING
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set scan_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(DESIGN_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan: chain $chain has no flops"
    }

    # A port buffer on scan_in starts the chain at its output.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$previous getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer_out [[$iterm getInst] findITerm X]
            if {[$buffer_out getNet] eq "NULL"} {
                $buffer_out connect [odb::dbNet_create $block "scan_in_${chain}_buffered"]
            }
            set previous [$buffer_out getNet]
            break
        }
    }
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The tie that held scan_out low gives way to a buffer beside the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
            $iterm disconnect
            set still_used 0
            foreach other [$old_driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set still_used 1
                }
            }
            if {!$still_used} {
                odb::dbInst_destroy $old_driver
            }
        }
    }
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set box [$last getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain clock [lindex $chain_clocks $chain] length [llength $flops] last [$last getName]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
}
close $report
