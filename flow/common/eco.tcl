# Timing and electrical ECO on the routed database

# ORFS runs this after detailed routing. It reads 5_2_route.odb, keeps a copy
# as 5_2_route_pre_eco.odb, and writes the repaired and rerouted database back
# as 5_2_route.odb, so that fill, the final report and the GDS follow as usual.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Read the level's SDC with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and report
# One set of extraction rules serves both corners.
proc report_extracted {label} {
    set spef $::env(RESULTS_DIR)/eco_$label.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
    puts "ECO $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
define_process_corner -ext_model_index 0 X
report_extracted before

# Note every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the routed parasitics
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins were added, moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne
        [list [$inst getLocation] [[$inst getMaster] getName]]}]
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route again and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Report the result on new parasitics
report_extracted after

orfs_write_db $results/5_2_route.odb
