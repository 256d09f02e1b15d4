source flow/platform.tcl
source flow/eco_fixes.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc

# TIMING ECO ON THE ROUTED DATABASE
# One round: extracted parasitics of each corner, slew, capacitance, setup and hold repair,
# legalization of the new and resized cells only, and new global routes for
# every net whose pins changed or moved. This script reads ECO_FROM.odb with
# its SPEF and writes ECO_TO_repaired.odb; flow/eco_route.tcl then routes it
# in detail, fills it and writes ECO_TO.odb with its SPEF. The Makefile runs
# three rounds: 7_route to 7_eco1, 7_eco1 to 7_eco2, and 7_eco2 to 7_eco,
# which the finishing stage and the hand-off views take as the routed result.
# ECO_NAME (eco1, eco2, eco3) names the round's reports.
# ECO_MODE is "full" (the default; the first two rounds) or "electrical"
# (the third round). The electrical round mends only the pins that the
# previous round's extraction reads over the slew limit less 10% or over
# the capacitance limit: it sizes each one's driver up by one step, or
# splits its net where the driver has no larger size or is a port cell, and
# routes each such net again inside the box of its pins. It runs neither
# repair_design, whose buffers get new nets that the detour guard cannot
# judge (layout-1.1-07: wire15341, a clkbuf_2 that repair_design put in in
# the second round, got 2,069 um of wire for pins 245 um apart, 0.39 pF and
# 3.30 ns of slew at ss), nor the setup and hold repairs. In the full mode
# the script runs as it did before the electrical mode was added.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set eco_name $::env(ECO_NAME)
set mode full
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}
if {$mode ni {full electrical}} {
    error "eco: ECO_MODE is $mode, not full or electrical"
}
read_db $out/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
# clkbuf_1 and buf_1 stay out of the ECO's repairs: in signoff-06 a clkbuf_1
# that repair_design put in (wire15354) drove 86.9 fF against its 81.5 fF
# limit at ss once routed, and in eco-03's probe 5 the round without them left
# no capacitance pin.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*
    */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
foreach corner $corners {
    read_spef -corner $corner $out/${from}_$corner.spef
}

# Each cell's master and place before the repair, so that the nets of new,
# resized and moved cells can be told afterwards.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Each signal net's pins, so that a net that gains or loses a pin (a buffer
# put in or taken out between unchanged cells) is told as well.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
# NETS KEPT OUT OF THE REPAIR
# A repair stops with RSZ-0074 when the incremental global route of a net
# that a move touches does not reach all of its pins (signoff-03:
# u_adapt_engine.u_fb_snapshot.web, a local net of a nand2_8 with nine
# loads). The stopped repair leaves that net without parasitics, so its
# timing reads optimistic, and a second repair in the same session is not
# to be trusted (eco74: -1.155 ns read as +0.035 ns). Each attempt is
# therefore a session of its own (flow/eco_attempts.sh): the nets listed in
# ECO_NAME_dont_touch.txt and the cells on them are kept out of the repair, and
# on RSZ-0074 the attempt adds the net and exits with status 3.
# The hold repair can also pick a port as the driver to buffer. Every cell on
# a port's net is kept (below), so it finds no load to move behind a buffer
# and stops with RSZ-3009 (layout-1.1-06, second round: s_axi_wstrb[0] ahead
# of its port buffer, 0.024 ns of hold at ff against the 0.05 ns margin). On
# RSZ-3009 at a port the attempt adds the line =port_nets and exits with
# status 3, and the next attempt keeps the ports' own nets out too, so that
# it buffers such paths behind the port buffers; on RSZ-3009 at a cell's pin
# it adds that pin's net.
set attempt $::env(ECO_ATTEMPT)
set dont_touch_file $reports/${eco_name}_dont_touch.txt
set channel [open $dont_touch_file]
set dont_touch [split [string trim [read $channel]] "\n"]
close $channel
# Two lines name no net: =port_nets asks for the ports' own nets to be kept
# out as well (RSZ-3009, below), and =port_band for the cells of the port band
# to be kept as port cells are (PORT BAND FULL, below).
set keep_port_nets [expr {"=port_nets" in $dont_touch}]
set keep_band [expr {"=port_band" in $dont_touch}]
set dont_touch [lsearch -all -inline -exact -not $dont_touch "=port_nets"]
set dont_touch [lsearch -all -inline -exact -not $dont_touch "=port_band"]
foreach name $dont_touch {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: $dont_touch_file names $name, which the database does not hold"
    }
    set_dont_touch [sta::find_net $name]
    foreach iterm [$net getITerms] {
        set_dont_touch [sta::find_instance [[$iterm getInst] getName]]
    }
}
# PORT BUFFERS STAY AS THEY ARE
# The north port buffers stand packed in the port band at the top of the AXI
# gap. In signoff-04's ECO the repair upsized input166, the legalization
# shuffled 30 port buffers within the band, and the incremental global route
# gave their nets new routes down the crowded gap of up to four times their
# length (net166: guides of 884 um before, 3,556 um after; 0.14 pF to
# 0.50 pF and 2.0 ns of slew at ss after the route). With the port cells
# kept, the same repair on the signoff-04 route left no port net among the
# 19 nets whose guides more than doubled (eco-03). Every cell on a port's
# net is therefore kept out of the repair and out of the legalization; the
# repair buffers such a net further along instead.
set port_cells [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            dict set port_cells [$inst getName] $inst
        }
    }
}
# PORT BAND FULL
# The port band is a block of twelve rows with no rows below it in the gap,
# so the legalization can move a cell only within it. In 1.1 the first round
# filled it from about 89% to 95%, and the second round's resized and new
# cells there then found no site (DPL-0036 on input159 and
# u_axi_regs.read_memory, layout-1.1-06). On DPL-0036 with every failed cell
# in the band, the next attempt keeps every cell of the band as a port cell:
# not resized, locked in the legalization, and split by a buffer halfway to
# its loads where its slew needs it.
set band_bottom [[odb::dbStringProperty_find $block port_band_bottom] getValue]
if {$keep_band} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 1] >= $band_bottom} {
            dict set port_cells [$inst getName] $inst
        }
    }
}
dict for {port_cell_name inst} $port_cells {
    set_dont_touch [sta::find_instance $port_cell_name]
}
if {$keep_port_nets} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set_dont_touch [sta::find_net [$net getName]]
        }
    }
}
set repair_log [open $reports/${eco_name}_repair.txt [expr {$attempt == 1 ? "w" : "a"}]]
proc repair_or_list {block repair_log dont_touch_file attempt args} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {[regexp {RSZ-3009\] insert_buffer failed on drvr_pin '([^']*)'} $messages -> pin_name]} {
        set port [$block findBTerm $pin_name]
        set added {}
        if {$port ne "NULL"} {
            if {!$::keep_port_nets} {
                lappend added "=port_nets"
            }
        } else {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                puts $repair_log "attempt $attempt: $args stopped: RSZ-3009 at $pin_name, which the database does not hold"
                close $repair_log
                error "eco: $args stopped: RSZ-3009 at $pin_name, which the database does not hold"
            }
            set name [[$iterm getNet] getName]
            if {$name ni $::dont_touch} {
                lappend added $name
            }
        }
        if {[llength $added] == 0} {
            puts $repair_log "attempt $attempt: $args stopped: RSZ-3009 at $pin_name, whose net is kept out already"
            close $repair_log
            error "eco: $args stopped: RSZ-3009 at $pin_name, whose net is kept out already"
        }
        puts $repair_log "attempt $attempt: $args: RSZ-3009 at $pin_name, to be kept out: [join $added {, }]"
        close $repair_log
        set channel [open $dont_touch_file a]
        puts $channel [join $added "\n"]
        close $channel
        exit 3
    }
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '([^']*)' and\s+net '([^']+)'} \
              $messages -> pin_name net_name]} {
        puts $repair_log "attempt $attempt: $args stopped: $message"
        close $repair_log
        error "eco: $args stopped: $message"
    }
    if {[$block findNet $net_name] eq "NULL"} {
        error "eco: RSZ-0074 names net $net_name, which the database does not hold"
    }
    puts $repair_log "attempt $attempt: $args: RSZ-0074 at $pin_name, net $net_name to be kept out"
    close $repair_log
    set channel [open $dont_touch_file a]
    puts $channel $net_name
    close $channel
    exit 3
}
# Slew and capacitance first, on the extracted wires (signoff-03: 535 pins
# over the slew limit at ss, 32 over capacitance, after the placement's and
# the global route's repairs), then setup and hold.
# repair_design judges its fixes on its own estimate of the wires, so the
# pins that the extraction still reads over 85% of the limit then get larger
# drivers or a buffer (flow/eco_fixes.tcl); after the setup and hold repairs,
# which may size cells down or take buffers out, a second call mends what
# those undid. The cells of the nets kept out stay out of both.
if {$mode eq "full"} {
    repair_or_list $block $repair_log $dont_touch_file $attempt repair_design -slew_margin 10 -cap_margin 10
}
set keep_cells [dict create]
foreach name $dont_touch {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set keep_cells [[$iterm getInst] getName] 1
    }
}
set slew_report $reports/${eco_name}_slew_extracted.txt
file delete $slew_report
# The nets that the electrical round routes again inside their pins' box
# (flow/eco_fixes.tcl, eco_nets_over_limits), read before any change.
set over_limit_nets [dict create]
if {$mode eq "full"} {
    set slew_changes [eco_repair_slew_extracted $block $sdc 15 3 $keep_cells $port_cells {} $slew_report]
    puts $repair_log "attempt $attempt: $slew_changes drivers sized up or split on the extracted slew"
    repair_or_list $block $repair_log $dont_touch_file $attempt repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
    repair_or_list $block $repair_log $dont_touch_file $attempt repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
    set slew_changes [eco_repair_slew_extracted $block $sdc 15 2 $keep_cells $port_cells {} $slew_report]
    puts $repair_log "attempt $attempt: $slew_changes drivers sized up or split after the timing repairs"
} else {
    set over_limit_nets [eco_nets_over_limits $block $sdc 10 $reports/${eco_name}_over_limits.txt]
    puts $repair_log "attempt $attempt: [dict size $over_limit_nets] nets with a pin over a limit on the extraction"
    set slew_changes [eco_repair_slew_extracted $block $sdc 10 1 $keep_cells $port_cells {} $slew_report]
    puts $repair_log "attempt $attempt: $slew_changes drivers sized up or split on the extracted slew"
    set cap_changes [eco_repair_cap_extracted $block $before $keep_cells $port_cells {} $reports/${eco_name}_cap_extracted.txt]
    puts $repair_log "attempt $attempt: $cap_changes drivers sized up or split on the extracted capacitance"
}
puts $repair_log "attempt $attempt: repaired, [llength $dont_touch] nets kept out"
close $repair_log

# Legalization moves the new and resized cells and the unchanged cells
# within a small window around them; every other cell is locked. Cells are
# locked after the repair, and only those that it left as they were: a cell
# locked before it keeps that status when resized, and in the first ECO run
# of the chain a resized xor2_2 then stayed on its neighbour (DPL-0033 after
# routing). With every unchanged cell locked, the upsized cells of a full
# region found room only far away (eco74c, on the signoff-03 route: 235
# cells, flops moved up to 150 um from their nets); the neighbours within
# the window now make room instead. A cell that moves counts as changed below,
# and its nets get new wires.
set window_x 15000
set window_y 5440
set bins [dict create]
set bin_size 20000
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y]
}
proc near_changed {bins bin_size x y window_x window_y} {
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![dict exists $bins "$i,$j"]} {
                continue
            }
            foreach point [dict get $bins "$i,$j"] {
                lassign $point cx cy
                if {abs($cx - $x) <= $window_x && abs($cy - $y) <= $window_y} {
                    return 1
                }
            }
        }
    }
    return 0
}
set locked {}
set freed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lassign [$inst getLocation] x y
        if {![dict exists $port_cells $name] && [near_changed $bins $bin_size $x $y $window_x $window_y]} {
            incr freed
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::teeStringBegin
set failed [catch {detailed_placement} message]
set messages [utl::teeStringEnd]
if {$failed} {
    set failed_cells {}
    foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $messages] {
        lappend failed_cells $name
    }
    set in_band [llength $failed_cells]
    foreach name $failed_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lindex [$inst getLocation] 1] < $band_bottom} {
            set in_band 0
        }
    }
    set repair_log [open $reports/${eco_name}_repair.txt a]
    if {[string match "*DPL-0036*" $message] && !$keep_band && $in_band} {
        puts $repair_log "attempt $attempt: legalization stopped (DPL-0036) on [join $failed_cells {, }], all in the port band: its cells to be kept"
        close $repair_log
        set channel [open $dont_touch_file a]
        puts $channel "=port_band"
        close $channel
        exit 3
    }
    # A buffer that the hold repair put into the band, or into the gap below
    # it, finds no site within reach (layout-1.1-06: hold15354, with the band
    # kept). Set at the nearest row outside, it would drive a wire down the
    # gap and back, so it is taken out again: its endpoint keeps the hold
    # slack that it had before the repair, which was positive and under the
    # 0.05 ns margin. Any other cell that fails stops the stage.
    set moved {}
    if {[string match "*DPL-0036*" $message] && [llength $failed_cells]} {
        foreach name $failed_cells {
            set inst [$block findInst $name]
            if {[dict exists $before $name] || ![string match "hold*" $name]
                || ![regexp {__(dlygate|buf|clkbuf|dlymetal)} [[$inst getMaster] getName]]} {
                set moved {}
                break
            }
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        puts $repair_log "attempt $attempt: legalization stopped (DPL-0036) on [join $failed_cells {, }]; hold buffers taken out: [join $moved {, }]"
        remove_buffers {*}$moved
        foreach name $moved {
            if {[$block findInst $name] ne "NULL"} {
                close $repair_log
                error "eco: remove_buffers left $name in place"
            }
        }
        if {[catch {detailed_placement} message]} {
            puts $repair_log "attempt $attempt: legalization stopped again: $message"
            close $repair_log
            error "eco: legalization stopped again: $message"
        }
        close $repair_log
    } else {
        puts $repair_log "attempt $attempt: legalization stopped: $message ([join $failed_cells {, }])"
        close $repair_log
        error "eco: legalization stopped: $message"
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${eco_name}_check_repaired.rpt

set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# A cell that the repair took out counts as changed: the nets that it joined
# are among those whose pins changed.
set after [cell_states $block]
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr changed_cells
    }
}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name [$block findNet $name]
    }
}
dict for {name unused} $over_limit_nets {
    dict set changed_nets $name [$block findNet $name]
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The incremental route of the changed nets works against every other net's
# global route, and the region below the AXI gap stays over capacity at the
# global router's grid. With the default 50 congestion iterations the maze
# router ran for over 50 minutes on one thread there (eco74d, 5,616 cells
# free to move); five iterations and the remaining overflow left to the
# detailed router, which routes these nets in the next step.
set guides_before [dict create]
dict for {name net} $changed_nets {
    dict set guides_before $name [eco_guide_length $net]
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion
set boxed [eco_guard_detours $block [dict values $changed_nets] $guides_before [dict merge $::eco_new_nets $over_limit_nets] \
    $reports/${eco_name}_detours.txt]
set channel [open $reports/${eco_name}_changes.txt w]
puts $channel "cells_changed $changed_cells"
puts $channel "cells_free_to_move $freed"
puts $channel "nets_rewired [dict size $changed_nets]"
puts $channel "nets_split_on_extracted_slew $::eco_split_count"
puts $channel "nets_given_box_guides [llength $boxed]"
if {$mode eq "electrical"} {
    puts $channel "nets_over_a_limit [dict size $over_limit_nets]"
}
close $channel

# The dont_touch marks served the repair and the legalization only; they
# are taken off so that no later stage, and no reader of the final
# database, inherits them.
set marked 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr marked
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr marked
    }
}
puts "eco: dont_touch taken off $marked cells and nets"

# CHECKPOINT
# The detailed route runs in sessions of its own (flow/eco_attempts.sh), which
# read this database.
write_db $out/${to}_repaired.odb
