set database $::env(ECO_UNROUTED_DB)
set output $::env(ECO_UNROUTED_OUT)

file delete -force $output
if {![file exists $database]} {
    puts "FAIL unrouted copy: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# SIGNAL WIRES OUT
# flow/check_floorplan.tcl reads a placed database, and on a routed one it
# stops at the first signal wire, so the copy keeps cells, pins, power grid
# and connections but no signal wire.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
write_db $output
puts "unrouted copy: $removed signal wires removed, $output"
