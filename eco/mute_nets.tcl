read_db $::env(ECO_START_DB)
set channel [open $::env(ECO_NETS_LIST) w]
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        puts $channel [$net getName]
    }
}
close $channel
