source flow/views.tcl
set corner $::env(VIEWS_CORNER)

# ONE CORNER
# Each corner's model is written in a session of its own. With several
# corners loaded, write_timing_model gives every model the slow corner's
# clock-to-output delays.
define_corners $corner
read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $kit/macro/${sram_master}_TT_1p8V_25C.lib
read_db $database
read_parasitics $corner

# CONSTRAINTS WITHOUT CLOCK DRIVERS
# write_timing_model counts a clock port's driving cell into every arc of the
# model, and the chip's own clock driver would then be counted twice. The
# model is written from a copy of the functional SDC in which the driving
# cells leave out the clock ports.
set sdc constraints/maroon_dpd_func.sdc
set channel [open $sdc]
set constraints [read $channel]
close $channel
set drivers [regexp -all -line {^\s*set_driving_cell\M} $constraints]
set rewritten [regsub -all -line {^(\s*set_driving_cell\M.*)\[all_inputs\](.*)$} $constraints {\1[all_inputs -no_clocks]\2} constraints]
if {$rewritten != $drivers} {
    error "views: $sdc sets a driving cell on other ports than \[all_inputs\], so the clock ports can't be left out"
}
set model_sdc $work/liberty_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_constraints $model_sdc $corner

# CLOCK PORTS UNDRIVEN
# The constraints as read are written back, with continuation lines joined,
# and no driving cell may name a clock port.
set constraints_read $work/liberty_${corner}_read.sdc
write_sdc -no_timestamp $constraints_read
set channel [open $constraints_read]
regsub -all {\\\n\s*} [read $channel] " " written
close $channel
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach line [split $written "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        continue
    }
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        if {$port in $clock_ports} {
            error "views: clock port $port keeps its driving cell"
        }
    }
}

# TIMING MODEL
write_timing_model -library_name maroon_dpd_$corner -cell_name maroon_dpd $work/maroon_dpd_$corner.lib
