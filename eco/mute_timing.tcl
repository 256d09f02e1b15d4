set kit $::env(KIT_DIR)
set db_file $::env(ECO_TIMING_DB)
set spef_prefix $::env(ECO_TIMING_SPEF)
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set report $::env(ECO_TIMING_REPORT)
set new_flops [split [string trim $::env(ECO_TIMING_NEW_FLOPS)]]

# ONE MODE AND ONE CORNER
# With several corners in one session the divided ctrl_clk takes latency from
# the wrong corner, so each mode and corner is a session of its own, with
# the parasitics that the flow extracted.
define_corners $corner
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/macro/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/maroon_dpd_$mode.sdc
set_propagated_clock [all_clocks]
# Before the route, ECO_TIMING_SPEF=placement takes the placement estimate.
if {$spef_prefix eq "placement"} {
    source $kit/platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef ${spef_prefix}_$corner.spef
}

# PATH GROUPS OF THE PATCH
# The CONTROL register's MUTE bit (north, ctrl_clk) reaches the DAC output
# registers (east, core_clk) only through the engine's mute_seen, into which
# synthesis merged the predistorter's mute register: the crossing into
# mute_seen, mute_seen to the DAC registers, and the abort into the engine's
# command logic (its other registers). In shift the scan links of the new
# flops are added.
set control [lindex $new_flops 0]
set seen [lindex $new_flops 1]
set dac [get_cells {dac_i* dac_q*}]
set engine {}
foreach cell [get_cells u_adapt_engine.*] {
    if {[get_full_name $cell] ne $seen} {
        lappend engine $cell
    }
}
if {[llength [get_cells $control]] != 1 || [llength [get_cells $seen]] != 1 || ![llength $dac]} {
    error "mute_timing: the database lacks $control, $seen or the DAC registers"
}
set groups [list \
    control_to_seen [list -from [get_cells $control] -to [get_cells $seen]] \
    seen_to_dac [list -from [get_cells $seen] -to $dac] \
    control_to_engine [list -from [get_cells $control] -to $engine]]
if {$mode eq "shift"} {
    foreach name $new_flops {
        set inst [$block findInst $name]
        lappend groups "scan_into_$name" [list -to [get_pins $name/SCD]]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend groups "scan_from_$name" [list -to [get_pins [[$iterm getInst] getName]/SCD]]
            }
        }
    }
}

proc worst {arguments path_delay} {
    tee -quiet -variable text [list report_checks {*}$arguments -path_delay $path_delay -format end -digits 3]
    foreach line [split $text "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    if {[regexp {No paths found} $text]} {
        return none
    }
    error "mute_timing: unread report for $arguments"
}

# A group with no timed path fails, since every group is a path of the
# patch.
set channel [open $report w]
set failures 0
set details [open [file rootname $report].rpt w]
foreach {name arguments} $groups {
    set setup [worst $arguments max]
    set hold [worst $arguments min]
    set verdict ok
    if {$setup eq "none" && $hold eq "none"} {
        set verdict "FAIL no timed path"
        incr failures
    } elseif {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
        set verdict FAIL
        incr failures
    }
    puts $channel [format "%-5s %-13s %-45s setup_ns %7s hold_ns %7s %s" $mode $corner $name $setup $hold $verdict]
    foreach path_delay {max min} {
        puts $details "=== $name $path_delay"
        tee -quiet -variable text [list report_checks {*}$arguments -path_delay $path_delay \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
        puts $details $text
    }
}
close $details
close $channel
if {$failures} {
    puts "mute_timing: $failures path groups failed at $mode $corner, see $report"
    exit 1
}
