source flow/platform.tcl
set netlist $::env(ECO_PATCHED_NETLIST)
set compare $::env(ECO_COMPARE_DIR)
set out $::env(ECO_CONES_DIR)
set cuts_path $::env(ECO_CUTS)
set start_nets_path $::env(ECO_START_NETS)

read_layout_views
read_verilog $netlist
link_design maroon_dpd
set block [ord::get_db_block]

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $lines ""]
}

# STATE CELLS
# The comparison names cells as Yosys does, and the database escapes the
# brackets of bus bits, so both are matched without the escapes.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "cones: $name is not in the patched netlist"
    }
    return [dict get $instances $name]
}

set state [dict create]
foreach line [read_lines $compare/patched_state_cells.txt] {
    dict set state [[instance [lindex [split $line] 0]] getName] 1
}

# TARGETS
# The pins to be driven anew: the pins that differ on changed cells, and every
# connected input of a new cell. A change that the patch cannot make stops
# here.
set records {}
set targets {}
foreach line [read_lines $compare/changed.txt] {
    set fields [split $line]
    set pins [lrange $fields 2 end]
    if {[lindex $fields 1] eq "port" || "cell" in $pins || "port" in $pins} {
        error "cones: $line is not a pin change of a state cell"
    }
    set inst [instance [lindex $fields 0]]
    foreach pin $pins {
        lappend targets [$inst findITerm $pin]
    }
}
foreach line [read_lines $compare/new.txt] {
    set inst [instance [lindex [split $line] 0]]
    lappend records "new [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend targets $iterm
        }
    }
}
foreach line [read_lines $compare/removed.txt] {
    lappend records "removed [lindex [split $line] 0]"
}

# CUT POINTS
# A net proved equal to a net of the released synthesis, or to its complement
# (eco/mute_cuts.py), ends its cone where the start database still holds that
# net, so that the patch copies only the logic that the change needs.
set start_nets [dict create]
foreach name [read_lines $start_nets_path] {
    dict set start_nets [string map {\\ ""} $name] $name
}
set cuts [dict create]
foreach line [read_lines $cuts_path] {
    lassign [split $line] patched released kind
    if {$kind ni {equal inverted}} {
        error "cones: unparsed line in $cuts_path: $line"
    }
    if {[dict exists $start_nets $released]} {
        dict set cuts $patched [list $kind [dict get $start_nets $released]]
    }
}

# FAN-IN CONES
# Each cone runs back from a target to state cell outputs, input ports, cut
# points and tie cells' outputs. Every gate on the way is copied, tie cells
# too.
set pending {}
foreach iterm $targets {
    if {$iterm eq "NULL"} {
        error "cones: a target pin is missing"
    }
    set net [$iterm getNet]
    lappend records "target [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]"
    lappend pending $net
}

set visited [dict create]
set cells [dict create]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [$net getName]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    set plain_name [string map {\\ ""} $name]
    if {[dict exists $cuts $plain_name]} {
        lassign [dict get $cuts $plain_name] kind released
        lappend records "leaf $name [dict get {equal net inverted inverted} $kind] $released"
        continue
    }

    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    if {[llength $drivers] != 1} {
        error "cones: net $name has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
        lappend records "leaf $name port $driver"
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $state [$inst getName]]} {
        lappend records "leaf $name pin [$inst getName] [[$driver getMTerm] getName]"
        continue
    }

    if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] 1
        lappend records "cell [$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL"} {
                    error "cones: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                lappend records "connect [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
                lappend pending [$iterm getNet]
            }
        }
    }
    lappend records "connect [$inst getName] [[$driver getMTerm] getName] $name"
}

file mkdir $out
set channel [open $out/cones.txt w]
puts $channel [join $records "\n"]
close $channel
set counts {}
foreach kind {new removed target cell leaf connect} {
    lappend counts "$kind [llength [lsearch -all $records "$kind *"]]"
}
puts "cones: [join $counts {, }]"
