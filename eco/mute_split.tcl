source flow/platform.tcl
set netlist $::env(ECO_PATCHED_NETLIST)
set compare $::env(ECO_COMPARE_DIR)
set cuts_path $::env(ECO_CUTS)
set split_names $::env(ECO_SPLIT_NETS)
set out $::env(ECO_SPLIT_DIR)

# SPLIT OF THE CHANGED NEXT STATES
# The release 1.1 logic differs from the released logic only while a net that
# the change adds is high: the mute register for the AXI side, the engine's
# copy of it for the DAC, the engine's mute abort for the commands. Each
# changed pin is therefore driven by
#
#     S ? F(S = 1) : R
#
# where S is the pin's split net, F the pin's cone in the new synthesis and R
# the net that drives the pin in the start database, which holds the released
# next state. The cofactors F(S = 1), with every net that S high forces tied,
# are written here as a module of copied gates, and eco/mute_split_map.tcl
# maps it afresh, which drops the logic that the ties make constant. That the
# patched database equals the new synthesis, and so that R is right, is
# proved by the sign-off's equiv check. A cone ends at state cell outputs,
# input ports, tied nets and cut points (nets proved equal to a released net,
# which therefore do not depend on S).
read_layout_views
read_verilog $netlist
link_design maroon_dpd
set block [ord::get_db_block]
file mkdir $out

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $lines ""]
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "split: $name is not in the new synthesis"
    }
    return [dict get $instances $name]
}

set state [dict create]
foreach line [read_lines $compare/patched_state_cells.txt] {
    dict set state [[instance [lindex [split $line] 0]] getName] 1
}

set cuts [dict create]
foreach line [read_lines $cuts_path] {
    lassign [split $line] patched released kind
    if {$kind ni {equal inverted}} {
        error "split: unparsed line in $cuts_path: $line"
    }
    dict set cuts $patched 1
}

# SPLITS
# Each entry is PATTERN=NET: a changed pin of a state cell whose name matches
# the glob PATTERN (the first entry that matches) is split at NET. NET's own
# cone is read back to state cell outputs and input ports, its support, which
# must be small: every assignment of the support that sets NET high is found
# by evaluating the cone's gates from their Liberty functions. A pin's
# cofactor is then one copy of its cone for each such assignment, with every
# net of NET's cone tied to its value there, chosen by the support's values.
proc cell_function {master pin} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || $cell eq ""} {
        error "split: no Liberty cell $master"
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port bus_name] eq $pin} {
            set function [$port function]
            if {$function eq ""} {
                error "split: $master/$pin has no function"
            }
            # Liberty operators as Tcl's: ! * + ^ and the pins as variables.
            regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)} expression
            return [string map {* && + ||} $expression]
        }
    }
    error "split: $master has no pin $pin"
}

proc evaluate {gates_in_order values} {
    foreach gate $gates_in_order {
        lassign $gate master inputs outputs
        array unset v
        foreach {pin net} $inputs {
            set v($pin) [dict get $values $net]
        }
        foreach {pin net expression} $outputs {
            dict set values $net [expr "($expression) ? 1 : 0"]
        }
    }
    return $values
}

set splits {}
foreach entry $split_names {
    if {![regexp {^([^=]+)=(.+)$} $entry -> pattern name]} {
        error "split: entry $entry is not PATTERN=NET"
    }
    set select [$block findNet $name]
    if {$select eq "NULL"} {
        error "split: split net $name is not in the new synthesis"
    }
    # The select's cone, its gates in the order of evaluation.
    set support {}
    set order {}
    set done [dict create]
    proc visit {net} {
        upvar support support order order done done
        global state
        if {[dict exists $done [$net getName]]} {
            return
        }
        dict set done [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [dict exists $state [[$driver getInst] getName]]} {
            lappend support [$net getName]
            return
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                visit [$iterm getNet]
                lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        set master [[$inst getMaster] getName]
        lappend order [list $master $inputs [list [[$driver getMTerm] getName] [$net getName] \
            [cell_function $master [[$driver getMTerm] getName]]]]
    }
    visit $select
    if {[llength $support] > 8} {
        error "split: $name has [llength $support] nets in its support"
    }
    set cases {}
    for {set bits 0} {$bits < (1 << [llength $support])} {incr bits} {
        set values [dict create]
        for {set position 0} {$position < [llength $support]} {incr position} {
            dict set values [lindex $support $position] [expr {($bits >> $position) & 1}]
        }
        set values [evaluate $order $values]
        if {[dict get $values [$select getName]]} {
            lappend cases $values
        }
    }
    if {![llength $cases]} {
        error "split: $name is never high"
    }
    lappend splits [list $pattern [$select getName] $support $cases]
}
if {![llength $splits]} {
    error "split: no split given"
}

# TARGETS
# The changed pins of state cells, as the register comparison lists them.
set targets {}
foreach line [read_lines $compare/changed.txt] {
    set fields [split $line]
    set pins [lrange $fields 2 end]
    if {[lindex $fields 1] eq "port" || "cell" in $pins || "port" in $pins} {
        error "split: $line is not a pin change of a state cell"
    }
    set inst [instance [lindex $fields 0]]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "split: [lindex $fields 0]/$pin is not connected"
        }
        lappend targets [list [lindex $fields 0] $iterm]
    }
}

# CONES
# One walk from each target, ending at state cell outputs, input ports, cut
# points and the nets that its split ties. A gate's record keeps its master
# and its pins' nets.
set gates [dict create]
proc walk {start_net ties} {
    global gates state cuts
    set pending [list $start_net]
    set visited [dict create]
    set cone_gates {}
    set leaves {}
    set tied 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [$net getName]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        if {[dict exists $ties $name]} {
            incr tied
            continue
        }
        if {[dict exists $cuts [string map {\\ ""} $name]] && ![reaches $net $ties]} {
            lappend leaves $name
            continue
        }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            error "split: net $name has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        if {$driver eq "port" || [dict exists $state [[$driver getInst] getName]]} {
            lappend leaves $name
            continue
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        lappend cone_gates $inst_name
        if {![dict exists $gates $inst_name]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
            dict set gates $inst_name [list [[$inst getMaster] getName] $pins]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return [list [lsort -unique $cone_gates] $leaves $tied]
}

# Whether a net's cone reaches a tied net. A cut point does not depend on the
# split net, but it may on the split's support, whose tied values can make
# its loads constant: the walk goes on through such a cut point.
interp recursionlimit {} 100000
set reach_memo [dict create]
proc reaches {net ties} {
    global reach_memo state
    set name [$net getName]
    if {[dict exists $ties $name]} {
        return 1
    }
    if {[dict exists $reach_memo $name]} {
        return [dict get $reach_memo $name]
    }
    dict set reach_memo $name 0
    set result 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[dict exists $state [$inst getName]]} {
                break
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches [$input getNet] $ties]} {
                    set result 1
                    break
                }
            }
        }
    }
    dict set reach_memo $name $result
    return $result
}

# Verilog names: every net of the module is escaped, and a target's copy of
# a net gets the target's number.
proc vname {name {copy ""}} {
    set plain [string map {\\ ""} $name]
    if {$copy ne ""} {
        return "\\c${copy}/$plain "
    }
    return "\\$plain "
}

set body {}
set netnames [dict create]
set ports {}
set records {}
set unsplit {}
set inputs [dict create]
set memo_select ""
set index 0
foreach target $targets {
    lassign $target owner iterm
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set split ""
    foreach candidate $splits {
        if {[string match [lindex $candidate 0] $owner]} {
            set split $candidate
            break
        }
    }
    if {$split eq ""} {
        lappend unsplit "$owner $pin no_entry"
        continue
    }
    lassign $split pattern select support cases
    set ties [lindex $cases 0]
    if {$select ne $memo_select} {
        set reach_memo [dict create]
        set memo_select $select
    }
    lassign [walk $net $ties] cone_gates leaves tied
    if {!$tied} {
        lappend unsplit "$owner $pin not_on_split"
        continue
    }
    foreach leaf $leaves {
        dict set inputs $leaf 1
    }
    dict set inputs $select 1
    foreach name $support {
        dict set inputs $name 1
    }
    # One copy of the cone for each case, picked by the support's values;
    # the last case needs no test, since the select is high only in them.
    set choice ""
    for {set case [expr {[llength $cases] - 1}]} {$case >= 0} {incr case -1} {
        set values [lindex $cases $case]
        set copy ${index}_$case
        foreach gate $cone_gates {
            lassign [dict get $gates $gate] master pins
            set connections {}
            foreach {gate_pin gate_net} $pins {
                if {[dict exists $values $gate_net]} {
                    set value "1'b[dict get $values $gate_net]"
                } elseif {$gate_net in $leaves} {
                    set value [vname $gate_net]
                } else {
                    set value [vname $gate_net $copy]
                }
                if {$value ni {1'b0 1'b1}} {
                    dict set netnames $value 1
                }
                lappend connections ".$gate_pin\($value\)"
            }
            lappend body "  $master [vname $gate $copy] ([join $connections {, }]);"
        }
        set value [expr {[dict exists $values [$net getName]] ? "1'b[dict get $values [$net getName]]" : [vname [$net getName] $copy]}]
        if {$value ni {1'b0 1'b1}} {
            dict set netnames $value 1
        }
        if {$choice eq ""} {
            set choice $value
        } else {
            set terms {}
            foreach name $support {
                dict set netnames [vname $name] 1
                lappend terms [expr {[dict get $values $name] ? "[vname $name]" : "~[vname $name]"}]
            }
            set next "\\pick/$copy "
            dict set netnames $next 1
            lappend body "  assign $next = ([join $terms { & }]) ? $value : $choice;"
            set choice $next
        }
    }
    dict set netnames [vname $select] 1
    lappend ports [list input "\\released/$index " released $owner $pin]
    lappend ports [list output "\\out/$index " out $owner $pin]
    lappend body "  assign \\out/$index  = [vname $select] ? $choice : \\released/$index ;"
    lappend records [string map {\\ ""} "target $index $owner $pin [$net getName] [llength $cone_gates] $select"]
    incr index
}

# Every leaf and split net that the module reads is an input.
foreach name [dict keys $inputs] {
    if {[dict exists $netnames [vname $name]]} {
        lappend ports [list input [vname $name] net $name]
    }
}

set declarations {}
set port_names {}
foreach port $ports {
    lappend port_names [lindex $port 1]
    lappend declarations "  [lindex $port 0] [lindex $port 1];"
    lappend records [string map {\\ ""} "port [lindex $port 0] [string trim [lindex $port 1]] [join [lrange $port 2 end] { }]"]
}
foreach name [dict keys $netnames] {
    if {$name ni $port_names} {
        lappend declarations "  wire $name;"
    }
}
write_text $out/cofactors.v "module maroon_dpd_mute_split ([join $port_names {, }]);\n[join $declarations \n]\n[join $body \n]\nendmodule\n"
foreach item $unsplit {
    lappend records "unsplit $item"
}
write_text $out/split.txt "[join $records \n]\n"
set summary [list "targets_split $index" "targets_unsplit [llength $unsplit]" "cone_gates [dict size $gates]" \
    "inputs [dict size $inputs]"]
foreach split $splits {
    lappend summary "split [lindex $split 0] [string map {\\ ""} [lindex $split 1]] support [llength [lindex $split 2]] cases [llength [lindex $split 3]]"
}
write_text $out/summary.txt "[join $summary \n]\n"
puts "split: [join $summary {, }]"
