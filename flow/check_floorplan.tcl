set design_dir $::env(DESIGN_DIR)
set reports $design_dir/reports
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc read_report {path keys} {
    if {![file exists $path]} {
        error "check: report $path is missing"
    }
    set channel [open $path]
    set values [dict create]
    foreach line [split [string trim [read $channel]] "\n"] {
        set key [lindex $line 0]
        if {$key ni $keys} {
            error "check: unparsed line in $path: $line"
        }
        dict lappend values $key [lrange $line 1 end]
    }
    close $channel
    foreach key $keys {
        if {![dict exists $values $key] && $key ni {rejected macro}} {
            error "check: $path has no $key"
        }
    }
    return $values
}

# REPORTS
set floorplan [read_report $reports/floorplan.txt {
    cell_area_um2 utilization_target die_um core_um macro_halo_area_um2 free_area_um2
    utilization halo_um arrangement rejected channel_um axi_gap_um macro
}]
set scan [read_report $reports/scan.txt {flops_replaced scan_flops cell_area_um2}]
read_db $design_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc value {key} {
    global floorplan
    return [lindex [dict get $floorplan $key] 0]
}

# UTILIZATION
# Scan-inserted cell area over the core area that macros and their halos
# leave free, within half a point of 48%.
set target 0.48
set tolerance 0.005
set halo [value halo_um]
set cell_area [value cell_area_um2]
if {abs($cell_area - [value cell_area_um2]) > 0.1 || abs($cell_area - [lindex [dict get $scan cell_area_um2] 0]) > 0.1} {
    fail "floorplan and scan reports disagree on the scan-inserted cell area"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macros {}
set blocked 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set blocked [expr {$blocked + ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
    }
}
set utilization [expr {$cell_area / ($core_area - $blocked)}]
if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.4f is not within %.3f of %.2f" $utilization $tolerance $target]
} else {
    pass [format "utilization %.4f" $utilization]
}

# OUTLINE
set die [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 1.5) > 0.001} {
    fail [format "die aspect %.4f is not 1.5" $aspect]
} else {
    pass [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# MACRO KEEP-OUTS
# Each macro stands a halo from the core edge and two halos from the next, and
# no standard cell other than a tap lies in a halo.
set keepout_failures 0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] < $halo_dbu || [$box yMin] - [$core yMin] < $halo_dbu
        || [$core xMax] - [$box xMax] < $halo_dbu || [$core yMax] - [$box yMax] < $halo_dbu} {
        fail "[$inst getName] stands closer than $halo um to the core edge"
        incr keepout_failures
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($gap_x, $gap_y) < 2 * $halo_dbu} {
            fail "[$inst getName] stands closer than [expr {2 * $halo}] um to [$other getName]"
            incr keepout_failures
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu
            && [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
            fail "cell [$inst getName] lies in the halo of [$macro getName]"
            incr keepout_failures
            break
        }
    }
    if {$keepout_failures > 10} {
        break
    }
}
if {!$keepout_failures} {
    pass "macro keep-outs of $halo um"
}

# MACRO ARRANGEMENT
# Snapshots at the west end, tap columns west to east in tap order, bank 0 and
# the reference snapshot in the north row, port 0 facing the channel.
set arrangement [value arrangement]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set arrangement_failures 0
set columns {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle_y}]
    set turned [expr {$arrangement eq "turned" || ($arrangement eq "snapshots" && [string match *snapshot* $name])}]
    if {$turned} {
        set expected [expr {$north ? "R90" : "MYR90"}]
    } else {
        set expected [expr {$north ? "R0" : "MX"}]
    }
    if {[$inst getOrient] ne $expected} {
        fail "$name stands [$inst getOrient], not $expected"
        incr arrangement_failures
    }
    if {[string match *ref_snapshot* $name]} {
        set role {0 0}
    } elseif {[string match *fb_snapshot* $name]} {
        set role {0 1}
    } elseif {[regexp {tap\D*(\d+).*?bank\D*([01])} $name -> tap bank]} {
        set role [list [expr {$tap + 1}] $bank]
    } else {
        fail "$name has no role"
        incr arrangement_failures
        continue
    }
    lassign $role column row
    if {$north != ($row == 0)} {
        fail "$name is in the wrong row"
        incr arrangement_failures
    }
    lappend columns [list $column [$box xMin] $name]
}
set previous -1
foreach entry [lsort -integer -index 0 $columns] {
    lassign $entry column x name
    if {$x < $previous} {
        fail "$name is out of the west-to-east column order"
        incr arrangement_failures
    }
    set previous $x
}
if {!$arrangement_failures} {
    pass "macro arrangement $arrangement, [llength $macros] macros"
}

# PIN SIDES
# West and east pins lie within the channel's span, north pins over the
# widened gap, all on met2 or met3.
lassign [lindex [dict get $floorplan channel_um] 0] channel_bottom channel_top
lassign [lindex [dict get $floorplan axi_gap_um] 0] gap_left gap_right
set sides {
    west  {ens* core_clk rst_n test_mode scan_en scan_in*}
    east  {dac_* fb_clk fb_rst_n fb_i* fb_q* scan_out*}
    north {s_axi_* irq ctrl_clk}
}
set pin_failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        fail "pin $name has no planned side or is not placed once"
        incr pin_failures
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $channel_bottom && $y <= $channel_top}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $channel_bottom && $y <= $channel_top}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && abs($x - ($gap_left + $gap_right) / 2.0) <= 60.0}] }
    }
    if {!$ok || $layer ni {met2 met3}} {
        fail [format "pin %s at (%.2f, %.2f) on %s is off its %s side" $name $x $y $layer $side]
        incr pin_failures
    }
}
if {!$pin_failures} {
    pass "pin sides of [llength [$block getBTerms]] ports"
}

# SCAN CHAINS
# Eight chains from scan_in to scan_out, each on one clock, every scan flop in
# exactly one chain, none ending on a synchronizer's first stage.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
        set input [expr {[regexp {clkp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers that repair has inserted.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The instance that drives a net, looking back through buffers.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set expected_clocks {core_clk core_clk core_clk core_clk core_clk core_clk ctrl_clk fb_clk}
set scan_failures 0
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "chain $chain has no scan ports"
        incr scan_failures
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set clocks {}
    set branching 0
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] > 1} {
            set branching 1
        }
        if {[llength $next] != 1 || [dict exists $visited [[lindex $next 0] getName]]} {
            break
        }
        set next [lindex $next 0]
        dict set visited [$next getName] $chain
        lappend clocks [clock_root [$next findITerm CLK]]
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set end [driver_through_buffers [$output getNet]]
    set reaches [expr {$last ne "" && $end ne "" && [$end getInst] eq $last && [[$end getMTerm] getName] eq "Q"}]
    set clock_set [lsort -unique $clocks]
    if {!$length || !$reaches || $branching} {
        fail "chain $chain does not run from scan_in to scan_out ($length flops)"
        incr scan_failures
    } elseif {$clock_set ne [list [lindex $expected_clocks $chain]]} {
        fail "chain $chain is clocked by $clock_set, not [lindex $expected_clocks $chain]"
        incr scan_failures
    } elseif {[string match *sync_stage1* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
        incr scan_failures
    } else {
        pass "chain $chain on $clock_set, $length flops"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $visited [$inst getName]]} {
            fail "scan flop [$inst getName] is in no chain"
            incr scan_failures
            break
        }
    }
}
if {$scan_flops != [lindex [dict get $scan scan_flops] 0]} {
    fail "$scan_flops scan flops placed, [lindex [dict get $scan scan_flops] 0] replaced"
    incr scan_failures
}

# ROUTING LAYERS
# Signals use met1 to met4 in every flow setting, and met5 carries power only.
set layer_failures 0
foreach script [glob flow/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-(signal|clock)\s+\S+-(\S+)} $line -> kind top] && $top ne "met4"} {
            fail "$script routes $kind nets up to $top"
            incr layer_failures
        }
    }
    close $channel
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                fail "signal net [$net getName] has a met5 wire"
                incr layer_failures
                break
            }
        }
    }
    if {[llength [$net getSWires]]} {
        fail "signal net [$net getName] has special wires"
        incr layer_failures
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                fail "signal pin [$bterm getName] on met5"
                incr layer_failures
            }
        }
    }
}
if {!$layer_failures} {
    pass "signals on met1 to met4, met5 for power only"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
