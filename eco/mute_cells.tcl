# CELLS OF A DATABASE
# One line a cell: name, master, x and y in database units, orientation,
# placement status, and clock for a cell on a clock net (a register, clock
# gate or tree buffer) or logic for any other. Fill cells and antenna diodes
# are left out, as the sign-off command's frozen check leaves them out: on the
# patch's global route it counted 1,146 cells removed and 517 moved where the
# lists held 7 and 100 diodes more.
read_db $::env(ECO_CELLS_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_CELLS_LIST) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__fill_* $master] || [string match sky130_fd_sc_hd__diode_* $master]} {
        continue
    }
    set kind logic
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set kind clock
        }
    }
    puts $channel "[$inst getName] $master [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus] $kind"
    incr count
}
close $channel
if {!$count} {
    error "mute_cells: $::env(ECO_CELLS_DB) holds no cell"
}
puts "mute_cells: $count cells"
