yosys -import

# SETTINGS
set kit $::env(KIT_DIR)
set released_netlist $::env(ECO_RELEASED_NETLIST)
set patched_netlist $::env(ECO_PATCHED_NETLIST)
set out $::env(ECO_COMPARE_DIR)
set conflicts $::env(ECO_COMPARE_CONFLICTS)
set slow_lib $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lib $kit/macro/${sram_master}_TT_1p8V_25C.lib
file mkdir $out

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# STATE CELLS
# Flops, latches and clock gates of the cell library, found by their Liberty
# groups, and the SRAM macro. These are cut: each output pin becomes an input
# of the compared logic and each input pin an output, named INSTANCE/PIN.
set library [read_text $slow_lib]
set state_types [dict create]
set cell_starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $library]
lappend cell_starts [list [string length $library] 0]
for {set index 0} {$index < [llength $cell_starts] - 1} {incr index} {
    set start [lindex $cell_starts $index 0]
    set body [string range $library $start [expr {[lindex $cell_starts [expr {$index + 1}] 0] - 1}]]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> type
    if {[regexp {clock_gating_integrated_cell} $body]} {
        dict set state_types $type clock_gate
    } elseif {[regexp {\m(ff|ff_bank)\s*\(} $body]} {
        dict set state_types $type register
    } elseif {[regexp {\m(latch|latch_bank)\s*\(} $body]} {
        dict set state_types $type latch
    } elseif {[regexp {\mstatetable\s*\(} $body]} {
        dict set state_types $type other
    }
}
unset library
if {[dict size $state_types] < 20} {
    error "compare: only [dict size $state_types] state cells found in $slow_lib"
}
dict set state_types $sram_master macro
set state_lines {}
dict for {type kind} $state_types {
    lappend state_lines "$type $kind"
}
write_text $out/state_types.txt "[join $state_lines \n]\n"

# READ
# Every cell first as a black box, so that the clock gates, which have no
# output function, keep their pins; then every cell with its function.
read_liberty -lib $slow_lib
read_liberty -overwrite -ignore_miss_func $slow_lib
read_liberty -lib $sram_lib
read_verilog $released_netlist
yosys rename maroon_dpd released
read_verilog $patched_netlist
yosys rename maroon_dpd patched

# CUT AT THE STATE CELLS
# The instance list keeps each state cell's type, since a register whose cell
# changes (another reset value, say) changes even where its pins compare equal.
foreach design {released patched} {
    set instances {}
    foreach type [dict keys $state_types] {
        tee -q -o $out/selection.txt select -list $design/t:$type
        foreach line [split [read_text $out/selection.txt] "\n"] {
            if {[string match $design/* $line]} {
                lappend instances "[string range $line [string length $design/] end] $type"
            }
        }
    }
    if {![llength $instances]} {
        error "compare: no state cells in the $design netlist"
    }
    write_text $out/${design}_state_cells.txt "[join [lsort $instances] \n]\n"
    expose -evert -sep / {*}[lmap type [dict keys $state_types] {string cat $design/t: $type}]
    tee -q -o $out/${design}_ports.txt portlist $design
}
file delete $out/selection.txt

# MITER
# One output for each point that both netlists have: high where the two
# differ. A point of one netlist alone is listed apart.
proc ports_of {path} {
    set ports [dict create]
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction high low name]} {
            dict set ports $name [list $direction [expr {$high - $low + 1}]]
        }
    }
    return $ports
}

set released_ports [ports_of $out/released_ports.txt]
set patched_ports [ports_of $out/patched_ports.txt]
set inputs [dict create]
set compared {}
set released_only {}
set patched_only {}
foreach design {released patched} other {patched released} {
    dict for {name port} [set ${design}_ports] {
        lassign $port direction width
        if {$direction eq "inout"} {
            error "compare: inout $name in the $design netlist"
        }
        if {$direction eq "input"} {
            dict set inputs $name $width
        } elseif {![dict exists [set ${other}_ports] $name]} {
            lappend ${design}_only $name
        } elseif {$design eq "released"} {
            if {[lindex [dict get $patched_ports $name] 1] != $width} {
                error "compare: $name is $width bits wide in the released netlist and not in the patched one"
            }
            lappend compared $name
        }
    }
}

set miter {}
set header {}
foreach name [dict keys $inputs] {
    lappend header "\\$name "
    lappend miter "  input \[[expr {[dict get $inputs $name] - 1}]:0\] \\$name ;"
}
foreach name $compared {
    set width [lindex [dict get $released_ports $name] 1]
    lappend header "\\differ/$name "
    lappend miter "  output \\differ/$name ;"
    lappend miter "  wire \[[expr {$width - 1}]:0\] \\released/$name ;"
    lappend miter "  wire \[[expr {$width - 1}]:0\] \\patched/$name ;"
    lappend miter "  assign \\differ/$name = |(\\released/$name ^ \\patched/$name );"
}
foreach design {released patched} {
    set connections {}
    dict for {name port} [set ${design}_ports] {
        if {[lindex $port 0] eq "input"} {
            lappend connections "    .\\$name (\\$name )"
        } elseif {$name in $compared} {
            lappend connections "    .\\$name (\\$design/$name )"
        }
    }
    lappend miter "  $design $design (\n[join $connections ,\n]\n  );"
}
write_text $out/miter.v "module miter (\n  [join $header ",\n  "]\n);\n[join $miter \n]\nendmodule\n"

read_verilog $out/miter.v
hierarchy -top miter
flatten
setundef -undriven -zero
techmap
opt_clean
aigmap
opt_clean

# The same AIG with every net of both netlists named, for the search of cut
# points (eco/mute_cuts.py).
write_aiger -ascii -vmap $out/named.map $out/named.aag
opt_clean -purge

# Nothing but AND and NOT gates may be left: a cell kept as a black box would
# otherwise leave its outputs free and hide a difference.
select -assert-none miter/c:* miter/t:\$_AND_ miter/t:\$_NOT_ %u %d
write_aiger -map $out/miter.map $out/miter.aig

# PROOF
# SAT sweeping merges the logic that the two netlists share, which leaves the
# output of every equal point constant low. Every other output is solved on
# its own, and one that the solver leaves undecided stops the stage.
exec yosys-abc -c "&r $out/miter.aig; &fraig -C $conflicts; &w $out/swept.aig" > $out/sweep.log 2>@1

proc output_literals {path} {
    set channel [open $path rb]
    gets $channel header
    if {![regexp {^aig (\d+) (\d+) (\d+) (\d+) (\d+)} $header -> maximum input_count latch_count output_count]} {
        error "compare: $path is not a binary AIGER file"
    }
    if {$latch_count} {
        error "compare: $path has $latch_count latches"
    }
    set literals {}
    for {set index 0} {$index < $output_count} {incr index} {
        gets $channel line
        lappend literals [string trim $line]
    }
    close $channel
    return $literals
}

set names {}
foreach line [split [read_text $out/miter.map] "\n"] {
    if {[regexp {^output (\d+) 0 differ/(.+)$} $line -> index name]} {
        dict set names $index $name
    }
}
set literals [output_literals $out/swept.aig]
if {[llength $literals] != [dict size $names] || [dict size $names] != [llength $compared]} {
    error "compare: [llength $compared] points, [dict size $names] named outputs and [llength $literals] outputs after the sweep"
}

set verdicts [dict create]
set open {}
set commands {}
for {set index 0} {$index < [llength $literals]} {incr index} {
    set literal [lindex $literals $index]
    if {$literal == 0} {
        dict set verdicts [dict get $names $index] equal
    } elseif {$literal == 1} {
        dict set verdicts [dict get $names $index] different
    } else {
        lappend open $index
        lappend commands "&r $out/swept.aig" "&cone -O $index" "&put" "dsat -C [expr {$conflicts * 100}]"
    }
}
if {[llength $open]} {
    write_text $out/solve.abc "[join $commands \n]\n"
    exec yosys-abc -f $out/solve.abc > $out/solve.log 2>@1
    set answers [regexp -all -inline -line {^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)\M} [read_text $out/solve.log]]
    if {[llength $answers] != 2 * [llength $open]} {
        error "compare: [llength $open] outputs solved, [expr {[llength $answers] / 2}] answers in $out/solve.log"
    }
    foreach index $open {answer -} $answers {
        switch $answer {
            SATISFIABLE {dict set verdicts [dict get $names $index] different}
            UNSATISFIABLE {dict set verdicts [dict get $names $index] equal}
            default {error "compare: [dict get $names $index] is undecided"}
        }
    }
}

# REGISTERS
# A state cell is changed when one of its points differs or its cell type
# does, new when only the patched netlist has it, and removed when only the
# released one has it. Ports and macro pins that differ are listed too.
proc state_cells {path} {
    set cells [dict create]
    foreach line [split [read_text $path] "\n"] {
        if {$line ne ""} {
            dict set cells {*}[split $line]
        }
    }
    return $cells
}

proc drive_free {type} {
    regsub {_\d+$} $type {} base
    return $base
}

set released_cells [state_cells $out/released_state_cells.txt]
set patched_cells [state_cells $out/patched_state_cells.txt]
set changed [dict create]
set points {}
dict for {name verdict} $verdicts {
    lappend points "$name $verdict"
    if {$verdict ne "different"} {
        continue
    }
    set instance [file dirname $name]
    if {$instance ne "." && [dict exists $patched_cells $instance]} {
        dict lappend changed $instance [file tail $name]
    } else {
        dict lappend changed $name port
    }
}
dict for {instance type} $patched_cells {
    if {[dict exists $released_cells $instance] && [drive_free $type] ne [drive_free [dict get $released_cells $instance]]} {
        dict lappend changed $instance cell
    }
}

set changed_lines {}
set new_lines {}
set removed_lines {}
dict for {instance pins} $changed {
    if {[dict exists $patched_cells $instance]} {
        lappend changed_lines "$instance [dict get $patched_cells $instance] [lsort -unique $pins]"
    } else {
        lappend changed_lines "$instance port"
    }
}
dict for {instance type} $patched_cells {
    if {![dict exists $released_cells $instance]} {
        lappend new_lines "$instance $type"
    }
}
dict for {instance type} $released_cells {
    if {![dict exists $patched_cells $instance]} {
        lappend removed_lines "$instance $type"
    }
}

foreach name $released_only {
    lappend points "$name released_only"
}
foreach name $patched_only {
    lappend points "$name patched_only"
}
write_text $out/points.txt "[join [lsort $points] \n]\n"
write_text $out/changed.txt [join [lsort $changed_lines] \n][expr {[llength $changed_lines] ? "\n" : ""}]
write_text $out/new.txt [join [lsort $new_lines] \n][expr {[llength $new_lines] ? "\n" : ""}]
write_text $out/removed.txt [join [lsort $removed_lines] \n][expr {[llength $removed_lines] ? "\n" : ""}]

set different [llength [lsearch -all -exact [dict values $verdicts] different]]
set summary [list \
    "points_compared [llength $compared]" \
    "points_different $different" \
    "points_solved_alone [llength $open]" \
    "released_only_points [llength $released_only]" \
    "patched_only_points [llength $patched_only]" \
    "state_cells_changed [llength $changed_lines]" \
    "state_cells_new [llength $new_lines]" \
    "state_cells_removed [llength $removed_lines]"]
write_text $out/summary.txt "[join $summary \n]\n"
puts "compare: [join $summary {, }]"
