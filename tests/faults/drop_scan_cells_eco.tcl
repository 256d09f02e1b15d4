# deliberate test bug: every tenth standard cell is deleted from the copy of the start's scan-inserted database, so the cell area falls
set database build/start/2_scan.odb
read_db $database
set count 0
set deleted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[incr count] % 10 == 0} {
        odb::dbInst_destroy $inst
        incr deleted
    }
}
puts "deleted $deleted cells"
write_db $database
