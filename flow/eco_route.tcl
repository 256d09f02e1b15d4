source flow/platform.tcl
set out $::env(DESIGN_DIR)
set reports $out/reports
set sdc constraints/maroon_dpd_func.sdc
source flow/stage_reports.tcl

# DETAILED ROUTE OF THE ECO AND ANTENNA ROUNDS, ONE ATTEMPT
# In eco-01 the router stopped in its first iteration on a pin of a net that
# the repair had not touched (DRT-1231, u_interp5.sum_low[31] RESET_B): none
# of that pin's access points lay in the router's box while the net kept its
# old wire. A second detailed_route in the same session after such a stop
# found 26,792 violations at 60% of its first iteration, against 375 in a
# new session, so each attempt is a session of its own (flow/eco_attempts.sh).
# An attempt destroys the wire of every net listed in ECO_NAME_rewire.txt, whose
# global route stays in the database, and routes. On DRT-1231 it adds the
# pin's net to that list and exits with status 3 for the next attempt.
# ECO_TO and ECO_NAME as in flow/eco.tcl.
set to $::env(ECO_TO)
set eco_name $::env(ECO_NAME)
read_db $out/${to}_repaired.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set attempt $::env(ECO_ATTEMPT)

set rewire_file $reports/${eco_name}_rewire.txt
set channel [open $rewire_file]
set rewire [split [string trim [read $channel]] "\n"]
close $channel
foreach name $rewire {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: $rewire_file names $name, which the database does not hold"
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_route: $name has no global route to route it by"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Nets whose pins a router box cuts without an access point on one side
# (flow/access_straddle.tcl) lose their wires too, so that the router routes
# them whole in its first iteration instead of stopping on DRT-1231 where it
# takes them from the database's wires.
source flow/access_straddle.tcl
set straddle [access_straddle_nets $block $reports/${eco_name}_access_straddle.txt]
foreach name $straddle {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
        error "eco_route: $name has no global route to route it by"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set channel [open $reports/${eco_name}_changes.txt]
set changes [read $channel]
close $channel
if {![regexp -line {^cells_changed (\d+)$} $changes -> changed_cells]} {
    error "eco_route: no cells_changed line in $reports/${eco_name}_changes.txt"
}
set log [open $reports/${eco_name}_route.txt [expr {$attempt == 1 ? "w" : "a"}]]

# One detailed route; on DRT-1231 the pin's net is listed for new wires and
# the attempt ends with status 3.
proc route_or_list {block log rewire_file attempt label rewire} {
    global reports eco_name
    # The listed nets lose their wires before each route, so that the router
    # routes them whole from their guides in its first iteration. A net of
    # the list that kept the wires of an earlier route in this session can
    # be ripped up in a later iteration's box without its pin's access point
    # (eco74b: the antenna round's route stopped so on a flop's RESET_B).
    foreach name $rewire {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The report of an older route is removed first, so the figures count only
    # this route's violations.
    file delete -force $reports/${eco_name}_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $messages -> inst_name term_name]} {
        puts $log "attempt $attempt: $label stopped: $message"
        close $log
        error "eco_route: $label stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_route: DRT-1231 names $inst_name, which the database does not hold"
    }
    set net [[$inst findITerm $term_name] getNet]
    puts $log "attempt $attempt: $label: DRT-1231 on $inst_name/$term_name, net [$net getName] to be rewired"
    close $log
    set channel [open $rewire_file a]
    puts $channel [$net getName]
    close $channel
    exit 3
}

if {$changed_cells == 0 && [llength $straddle] == 0 && [llength $rewire] == 0} {
    puts $log "attempt $attempt: no cell changed and no net rewired, no route"
} else {
    route_or_list $block $log $rewire_file $attempt "ECO route" $rewire
    puts $log "attempt $attempt: ECO route done, [llength $straddle] nets with pins cut by a router box and [llength $rewire] listed nets rewired"
}

# ANTENNA ROUNDS ON THE ROUTED WIRES
# The diodes and long-run buffers of the global route stage are judged on
# guides; the detailed route moves wires between layers and leaves some nets
# over a ratio (signoff-03: 202 at global route, 233 after detailed routing).
# Each round checks, puts diodes in (flow/antennas.tcl), routes again and
# checks, up to three rounds or until a round leaves as many nets as it found.
source flow/antennas.tcl
set violations [check_antennas -report_file $reports/${eco_name}_antennas_round0.rpt]
puts $log "antenna round 0: $violations nets over a ratio"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    repair_antennas_legal $reports/${eco_name}_antennas_moved_$round.rpt 0 10 1 1
    route_or_list $block $log $rewire_file $attempt "antenna round $round route" $rewire
    set remaining [check_antennas -report_file $reports/${eco_name}_antennas_round$round.rpt]
    puts $log "antenna round $round: $remaining nets over a ratio"
    if {$remaining >= $violations} {
        set violations $remaining
        break
    }
    set violations $remaining
}
close $log

# FILL AND CHECKS
fill_and_check $reports/$eco_name

# CHECKPOINT, EXTRACTED TIMING AND REPORTS
# Extraction drops the router's patches, so the database is written first.
write_db $out/$to.odb
extract_corners $out/$to
report_routed $reports/$eco_name $reports/${eco_name}_drc.rpt
