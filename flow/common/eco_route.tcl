# Detailed route of a routed ECO again, from the database with its guides

# eco.tcl keeps <ECO_OUTPUT>_guided.odb ahead of its detailed route. This
# session routes it again, for example with another iteration bound
# (DETAILED_ROUTE_END_ITERATION), and writes <ECO_OUTPUT>_routed.odb as
# eco.tcl does, for eco_antennas.tcl to take on.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design $::env(ECO_OUTPUT)_guided.odb eco_start.sdc
# ECO_REGUIDE_NETS can name a file of nets, one a line, whose guides are
# written again as corridors (eco_guides.tcl), as eco.tcl now writes them for
# detoured nets.
source [file join [file dirname [info script]] eco_guides.tcl]
if {[info exists ::env(ECO_REGUIDE_NETS)]} {
    set block [ord::get_db_block]
    set file [open $::env(ECO_REGUIDE_NETS)]
    set reguided 0
    foreach name [split [read $file] "\n"] {
        set name [string trim $name]
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of $::env(ECO_REGUIDE_NETS) is not in the database"
        }
        incr reguided [corridor_guides $net]
    }
    close $file
    puts "ECO: $reguided nets given corridor guides"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
orfs_write_db $results/$::env(ECO_OUTPUT)_routed.odb
