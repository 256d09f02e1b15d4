# CELLS OF A DATABASE
# One line a cell, fill cells aside: name, master, x and y in database units,
# orientation and placement status. Names hold no spaces.
read_db $::env(ECO_CELLS_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_CELLS_LIST) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__fill_* $master]} {
        continue
    }
    puts $channel "[$inst getName] $master [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
    incr count
}
close $channel
if {!$count} {
    error "mute_cells: $::env(ECO_CELLS_DB) holds no cell"
}
puts "mute_cells: $count cells"
