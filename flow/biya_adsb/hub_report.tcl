# Hub placement report

# Run with HUB_ODB and HUB_SDC set, and PROJECT_ROOT for the views. Timing is
# taken at the slow corner alone, on the platform's placement estimates.
foreach name {HUB_ODB HUB_SDC PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Hub report: FAIL, $name is not set"
        exit 1
    }
}
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set view_dir $::env(PROJECT_ROOT)/build/flow
foreach lib [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $view_dir/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $view_dir/biya_adsb/views/beam_quad_slow.lib] {
    if {![file exists $lib]} {
        puts "Hub report: FAIL, no $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $::env(HUB_ODB)
read_sdc $::env(HUB_SDC)
source $platform_dir/setRC.tcl

# Take the families' slack without wires first
set families {
    multiplier  {u_hub/u_combiner/*_multiples*}    {u_hub/u_combiner/*product_imag*}
    sequencer   {u_hub/u_sequencer/delayed*}         {u_hub/u_lane*win_wr_data*}
    estimate    {u_hub/u_estimate/drain_value*}      {u_hub/u_estimate/stage1_u*}
    event_merge {u_hub/u_event_merge*held*}          {u_hub/u_event_merge*event_data*}
}
set no_wire [dict create]
foreach {family from to} $families {
    set paths [find_timing_paths -from [get_pins -quiet $from/CLK] -to [get_pins -quiet $to/D] \
        -path_delay max -group_path_count 1]
    if {[llength $paths] > 0} {
        dict set no_wire $family [get_property [lindex $paths 0] slack]
    }
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Worst functional endpoints
report_worst_slack -max -digits 3
report_tns -digits 1
report_checks -path_delay max -path_group clk -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 3

# Name each hub cell's unit
source [file join [file dirname [info script]] hub_units.tcl]
set units $::hub_units
set unit_of [hub_unit_map $block]
puts "Hub report: $::hub_unnamed hub cells left without a unit"

# Bounding boxes per unit
# The box holds the middle 80% of the unit's cells in x and in y, and the
# full box is given beside it.
puts [format "%-22s %6s %9s %-30s %-30s" unit cells "area um2" "box of 80% (um)" "full box (um)"]
foreach unit $units {
    set xs {}
    set ys {}
    set area 0.0
    dict for {name owner} $unit_of {
        if {$owner ne $unit} {
            continue
        }
        set inst [$block findInst $name]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    set count [llength $xs]
    if {$count == 0} {
        puts "Hub report: FAIL, unit $unit has no cells"
        exit 1
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * $count)}]
    set high [expr {int(0.9 * ($count - 1))}]
    puts [format "%-22s %6d %9.0f (%4.0f,%4.0f)-(%4.0f,%4.0f) %4.0fx%-4.0f (%4.0f,%4.0f)-(%4.0f,%4.0f)" \
        $unit $count $area \
        [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] \
        [expr {[lindex $xs $high] - [lindex $xs $low]}] [expr {[lindex $ys $high] - [lindex $ys $low]}] \
        [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Report the four path families
# Each is named by its start and end registers, and a family that matches
# no path stops the report.
foreach {family from to} $families {
    set starts [get_pins -quiet $from/CLK]
    set ends [get_pins -quiet $to/D]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        puts "Hub report: FAIL, family $family finds [llength $starts] start and [llength $ends] end registers"
        exit 1
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "Hub report: FAIL, family $family has no timed path"
        exit 1
    }
    set path [lindex $paths 0]
    set start_pin [get_full_name [get_property $path startpoint]]
    set end_pin [get_full_name [get_property $path endpoint]]
    set start_box [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getBBox]
    set end_box [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getBBox]
    set distance [expr {(abs([$start_box xMin] - [$end_box xMin]) + abs([$start_box yMin] - [$end_box yMin])) / $dbu}]
    puts [format "Hub report: family %-11s slack %7.3f ns, %7.3f ns without wires, registers %6.0f um apart, %s -> %s" \
        $family [get_property $path slack] [dict get $no_wire $family] $distance $start_pin $end_pin]
    report_checks -from $starts -to $ends -path_delay max -fields {cap slew fanout} -digits 3
}
puts "Hub report: done"
