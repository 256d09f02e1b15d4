source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc
source flow/stage_reports.tcl
source flow/antennas.tcl

# NETS LEFT IN VIOLATION BY THE ECO'S ROUTE, ONE ATTEMPT
# A route stage (flow/eco_route.tcl) writes ECO_FROM.odb and its last router
# report, ECO_FROM_NAME_drc.rpt (ECO_FROM_NAME is that stage's ECO_NAME):
# the patch's route (mute_first) and the second timing ECO round's (eco2).
# On the split patch the route ended its 64 passes with three nets of the
# engine (u_adapt_engine.total_imag[4], best_real[0] and best_real[8]) still
# shorted with an SRAM on met1 and met2. Their global routes crossed that
# SRAM on met1 and met2, where its obstruction leaves no track: the ECO's
# incremental global route (eco/mute_global_route.tcl) allows congestion,
# and left an overflow of 1,584 in the strip under the north SRAMs, part of
# it over the SRAM. Routed again along those global routes, the same nets
# stood at 39 violations after 35 passes.
# Every signal net named in the last router report and in
# ECO_NAME_rewire.txt therefore loses its wire and its global route here, and
# is routed globally again, incrementally, with congestion not allowed (with
# ECO_REROUTE_GLOBAL=no it keeps its global route). To make room the global
# router also moves other nets; every signal net whose global route it
# changed loses its wire as well, so that the detailed route follows the new
# global routes. A global route left with overflow stops the stage. The
# detailed route follows, in up to ECO_REROUTE_ROUNDS rounds (see ROUNDS
# below), then the antenna rounds, fill, extraction and reports of
# flow/eco_route.tcl, under ECO_TO and ECO_NAME. With no such net the
# database is only extracted and reported again under ECO_TO. As in
# flow/eco_route.tcl, a stop on DRT-1231 lists the pin's net in
# ECO_NAME_rewire.txt and ends the attempt with status 3
# (flow/eco_attempts.sh).
set from $::env(ECO_FROM)
set from_name $::env(ECO_FROM_NAME)
set to $::env(ECO_TO)
set eco_name $::env(ECO_NAME)
set attempt $::env(ECO_ATTEMPT)
read_db $out/$from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

set reroute_global $::env(ECO_REROUTE_GLOBAL)
if {$reroute_global ni {yes no}} {
    error "mute_reroute: ECO_REROUTE_GLOBAL is $reroute_global, not yes or no"
}
set rounds $::env(ECO_REROUTE_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1} {
    error "mute_reroute: ECO_REROUTE_ROUNDS is $rounds, not a whole number of at least 1"
}
# PASSES
# Each detailed route of this stage stops after ECO_REROUTE_PASSES passes.
# The patch's first mending came down from 3,472 violations after its first
# pass to 2 after its thirtieth and 1 after its thirty-third, then stayed at 1
# through the router's slow last passes (five minutes each from the
# forty-third) until it was stopped after pass 44 (runs/eco-mute-04.rst): the
# passes beyond 30 bought almost nothing there, and a further round or the
# timing rounds take what is left.
set passes $::env(ECO_REROUTE_PASSES)
if {![string is integer -strict $passes] || $passes < 1} {
    error "mute_reroute: ECO_REROUTE_PASSES is $passes, not a whole number of at least 1"
}

# The signal nets that a router report names, with their count of
# violations. A named net that the database does not hold, or a report with
# violations and no signal net, stops the stage.
proc report_nets {block report} {
    if {![file exists $report]} {
        error "mute_reroute: no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $text]
    set nets {}
    set names [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {[dict exists $names $name]} {
            continue
        }
        dict set names $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "mute_reroute: $report names net $name, which the database does not hold"
        }
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {![llength [$net getGuides]]} {
            error "mute_reroute: $name has no global route to route it by"
        }
        lappend nets $net
    }
    if {$violations && ![llength $nets]} {
        error "mute_reroute: $violations violations in $report and no signal net among them"
    }
    return [list $violations $nets]
}

# A net's global route as text: layer and box of each guide, sorted.
proc guide_text {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [join [lsort $guides] ,]
}

# The nets lose their wires and, with ECO_REROUTE_GLOBAL=yes, their global
# routes, which the incremental router makes again with congestion not
# allowed; each net whose global route that changed loses its wire too.
proc unroute_nets {block nets label} {
    global reroute_global log attempt
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {$reroute_global ne "yes"} {
        return
    }
    # The incremental router routes a net again only if its pins differ from
    # those that it read when it started: each listed net has one pin taken
    # off while it starts, and put back after.
    set listed [dict create]
    set held {}
    foreach net $nets {
        dict set listed [$net getName] 1
        $net clearGuides
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        lappend held [list $iterm $net]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $listed [$net getName]]} {
            dict set before [$net getName] [guide_text $net]
        }
    }
    global_route -start_incremental
    foreach pin $held {
        lassign $pin iterm net
        $iterm connect $net
    }
    # Without -allow_congestion the router stops with an error if the
    # overflow remains.
    global_route -end_incremental -congestion_iterations 50 -verbose
    set moved {}
    set clock_moved {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [guide_text $net]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_moved $name
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend moved $net
    }
    foreach net $nets {
        if {![llength [$net getGuides]]} {
            error "mute_reroute: [$net getName] has no global route after the incremental global route"
        }
    }
    puts $log "attempt $attempt: $label: new global routes for [llength $nets] nets; [llength $moved] other nets moved by the global router lost their wires ([llength $clock_moved] clock nets[expr {[llength $clock_moved] ? ": [join $clock_moved { }]" : ""}])"
    flush $log
}

lassign [report_nets $block $reports/${from_name}_drc.rpt] violations nets
set rewire_file $reports/${eco_name}_rewire.txt
set channel [open $rewire_file]
set listed [dict create]
foreach net $nets {
    dict set listed [$net getName] 1
}
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne "" && ![dict exists $listed $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "mute_reroute: $rewire_file names $name, which the database does not hold"
        }
        lappend nets $net
    }
}
close $channel

set log [open $reports/${eco_name}_route.txt [expr {$attempt == 1 ? "w" : "a"}]]
puts $log "attempt $attempt: $violations violations in $reports/${from_name}_drc.rpt, [llength $nets] signal nets: [join [lmap net $nets {$net getName}] { }]"
if {[llength $nets]} {
    remove_fillers
    proc route_once {label} {
        global reports eco_name log rewire_file block attempt passes
        # The router's reports of every fifth pass, from an earlier attempt or
        # route, go too, so that each one left is this route's.
        file delete -force $reports/${eco_name}_drc.rpt {*}[glob -nocomplain $reports/${eco_name}_drc.rpt-*.rpt]
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 5 \
            -droute_end_iter $passes -verbose 1} message]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $messages -> inst_name term_name]} {
            puts $log "attempt $attempt: $label stopped: $message"
            close $log
            error "mute_reroute: $label stopped: $message"
        }
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        puts $log "attempt $attempt: $label: DRT-1231 on $inst_name/$term_name, net [$net getName] to be rewired"
        close $log
        set channel [open $rewire_file a]
        puts $channel [$net getName]
        close $channel
        exit 3
    }
    # ROUNDS
    # The detailed route of a round can end with a few nets still in
    # violation, in the strip's densest gcells. Up to ECO_REROUTE_ROUNDS
    # rounds run while the last one leaves violations and fewer than the one
    # before: the nets that its report names get new global routes and are
    # routed again.
    set last $violations
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1} {
            lassign [report_nets $block $reports/${eco_name}_drc.rpt] remaining nets
            puts $log "attempt $attempt: round [expr {$round - 1}] left $remaining violations on [llength $nets] signal nets: [join [lmap net $nets {$net getName}] { }]"
            if {$remaining == 0 || $remaining >= $last} {
                break
            }
            set last $remaining
        }
        unroute_nets $block $nets "round $round"
        route_once "round $round route"
    }
    flush $log

    # The antenna rounds of flow/eco_route.tcl.
    set antenna_nets [check_antennas -report_file $reports/${eco_name}_antennas_round0.rpt]
    puts $log "antenna round 0: $antenna_nets nets over a ratio"
    for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
        repair_antennas_legal $reports/${eco_name}_antennas_moved_$round.rpt 0 10 1 1
        route_once "antenna round $round route"
        set remaining [check_antennas -report_file $reports/${eco_name}_antennas_round$round.rpt]
        puts $log "antenna round $round: $remaining nets over a ratio"
        if {$remaining >= $antenna_nets} {
            break
        }
        set antenna_nets $remaining
    }
    fill_and_check $reports/$eco_name
} else {
    file copy -force $reports/${from_name}_drc.rpt $reports/${eco_name}_drc.rpt
}
close $log

write_db $out/$to.odb
extract_corners $out/$to
report_routed $reports/$eco_name $reports/${eco_name}_drc.rpt
