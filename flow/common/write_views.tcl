# Abstract and timing view of one corner

# ORFS runs this with CORNERS set to the one corner of VIEW_CORNER, so that the
# view gets that corner's clock-to-output and no other. VIEW_STAGE names the
# database (3_place by default, 6_final once routed), VIEW_DIR the output folder.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] rc_corners.tcl]
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
file mkdir $view_dir

# Drop the input drivers from the constraints
# write_timing_model counts the clock port's driving cell into every arc, so the
# view is written from the level's SDC without set_driving_cell.
set flow_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc [open $::env(RESULTS_DIR)/views_$corner.sdc w]
foreach line [split [read $flow_sdc] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $view_sdc $line
    }
}
close $flow_sdc
close $view_sdc

# Load the level
load_design $stage.odb views_$corner.sdc

# Annotate parasitics
# A routed database is extracted in this session, so that the corner's own
# view is the only one loaded, and its wires are scaled to the corner as
# sign-off reads them. Before the tree the clocks stay ideal and the arcs hold
# no insertion delay.
if {[string index $stage 0] >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/$::env(DESIGN_NAME).spef
    write_corner_spefs $view_dir/$::env(DESIGN_NAME).spef
    read_corner_spefs $view_dir/$::env(DESIGN_NAME).spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# Write the views
# write_timing_model adds the source latency to every arc, so it is cleared.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
puts "Views: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $stage in $view_dir"
