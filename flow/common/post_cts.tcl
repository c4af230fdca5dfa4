# Port budgets and repair after the tree

# Read the level's SDC again now that the tree is built, so that at_mean_arrival
# gives every port delay a reference pin at the registers' mean clock arrival,
# then repair setup and hold against those budgets. ORFS has unset SDC_FILE by
# this step, so the flow passes the path as LEVEL_SDC.
# A level's own hook may have read it already, and a second reading would
# replace input delays that have a reference pin, which OpenSTA can't do.
if {![info exists ::level_sdc_read]} {
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
}
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
