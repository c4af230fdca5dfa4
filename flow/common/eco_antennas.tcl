# Antenna repair and the result of the routed ECO

# Runs after eco.tcl, from the database that its detailed route wrote
# (ECO_OUTPUT with _routed), in a session of its own, and writes ECO_OUTPUT
# with its SPEFs and a report on them.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] rc_corners.tcl]
set results $::env(RESULTS_DIR)
set output $::env(ECO_OUTPUT)
load_design ${output}_routed.odb eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Where the level lets the ECO's global route leave congestion, antenna repair
# in the same session routed its diodes' nets against that congestion, and the
# detailed router then refused the guides as congested (DRT-0352, twice on the
# twelfth top run, after 25 diodes on 17 nets). In a session of its own the
# repair sets up the global router anew, and on that run it marked no guide.
# Any guide that it does mark is written again unmarked, so that the detailed
# router clears the congestion that it crosses, as it does for the ECO's nets.
set grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : {}}]
proc release_congested_guides {} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr released
        }
    }
    return $released
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Where the ECO's detailed route stopped at its iteration bound with
# violations left (its report lists each as "violation type"), the router
# takes the routed nets on once more before the antennas.
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set left -1
if {[file exists $drc_report]} {
    set left 0
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr left
        }
    }
    close $file
}
if {$left != 0} {
    puts "ECO: [expr {$left < 0 ? {no router report} : "$left router violations"}] after the ECO's route: detailed route again"
    detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    if {"-allow_congestion" in $grt_args} {
        puts "ECO: [release_congested_guides] congested guides written again unmarked"
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Save the result, then report it on new parasitics
orfs_write_db $results/$output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$output.spef
write_corner_spefs $results/$output.spef
report_annotated after $results/$output.spef
