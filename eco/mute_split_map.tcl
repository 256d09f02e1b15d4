yosys -import

# MAPPING OF THE COFACTORS
# The module of eco/mute_split.tcl, its gates read with their Liberty
# functions, is mapped again, so that the logic that the tied nets make
# constant goes away. The cells are those of flow/synth.tcl; the script
# (eco/mute_split.abc) maps for area, since the patch's size decides its
# routing, and the ECO's timing repair then works on its paths.
set kit $::env(KIT_DIR)
set out $::env(ECO_SPLIT_DIR)
set slow_lib $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {
    *probe_p_8 *probec_p_8 *lpflow_* *edfxtp_* *edfxbp_* *sdf* *sedf*
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -ignore_miss_func $slow_lib
read_verilog $out/cofactors.v
hierarchy -top maroon_dpd_mute_split
flatten
tee -o $out/cofactors_before.txt stat
# No state may be left: the module holds only the combinational cones.
select -assert-none t:*DFF* t:*DLATCH* t:\$mem* t:\$sr* t:\$dff*
opt -full
techmap
opt -full
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
# ABC maps for area, with each cell counted ECO_SPLIT_CELL_COST square
# microns more than its area, in a copy of the slow Liberty written here:
# three NAND gates then cost more than one multiplexer of the same area, and
# the patch has fewer cells to place and route.
set cost $::env(ECO_SPLIT_CELL_COST)
set source [open $slow_lib]
set weighted [open $out/cell_count.lib w]
set areas 0
while {[gets $source line] >= 0} {
    if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head area tail]} {
        set line "$head[expr {$area + $cost}]$tail"
        incr areas
    }
    puts $weighted $line
}
close $source
close $weighted
if {$areas < 300} {
    error "split map: only $areas cell areas in $slow_lib"
}
abc -script eco/mute_split.abc -liberty $out/cell_count.lib {*}$dont_use_args -constr $constraints
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
read_liberty -lib -overwrite $slow_lib
check -assert -mapped
tee -o $out/cofactors_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/cofactors_mapped.v
