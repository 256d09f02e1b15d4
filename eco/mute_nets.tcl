# The start database's signal nets, one name a line; with ECO_PINS_TARGETS
# (the register comparison's changed.txt), also the net on each changed pin,
# as INSTANCE PIN NET without escapes, into ECO_PINS_LIST.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_NETS_LIST) w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $channel [$net getName]
    }
}
close $channel

if {[info exists ::env(ECO_PINS_TARGETS)]} {
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [string map {\\ ""} [$inst getName]] $inst
    }
    set channel [open $::env(ECO_PINS_TARGETS)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set records {}
    foreach line $lines {
        set fields [split $line]
        set owner [lindex $fields 0]
        if {![dict exists $instances $owner]} {
            error "nets: changed cell $owner is not in the start database"
        }
        foreach pin [lrange $fields 2 end] {
            set iterm [[dict get $instances $owner] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "nets: $owner/$pin is not connected in the start database"
            }
            lappend records [string map {\\ ""} "$owner $pin [[$iterm getNet] getName]"]
        }
    }
    set channel [open $::env(ECO_PINS_LIST) w]
    puts $channel [join $records "\n"]
    close $channel
}
