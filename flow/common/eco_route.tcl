# Detailed route of a routed ECO again, from the database with its guides

# eco.tcl keeps <ECO_OUTPUT>_guided.odb ahead of its detailed route. This
# session routes it again, for example with another iteration bound
# (DETAILED_ROUTE_END_ITERATION), and writes <ECO_OUTPUT>_routed.odb as
# eco.tcl does, for eco_antennas.tcl to take on.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design $::env(ECO_OUTPUT)_guided.odb eco_start.sdc
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
orfs_write_db $results/$::env(ECO_OUTPUT)_routed.odb
