source flow/platform.tcl
source flow/views.tcl
set mode $::env(VIEWS_MODE)

read_db $database
read_parasitics $corners

# MODE CONSTRAINTS
# write_sdc keeps each budget's reference pin, the register that
# at_mean_arrival chose on this layout at all three corners, so the view
# reads without the sign-off tool's SDC procedures.
read_constraints constraints/maroon_dpd_$mode.sdc $corners
write_sdc -no_timestamp $work/maroon_dpd_$mode.sdc

# FIGURES FOR THE READ-BACK CHECK
write_slack_figures $work/sdc_${mode}_committed.txt
