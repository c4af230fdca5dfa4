# Top placement settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the partitions
set quads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "beam_quad"} {
        dict set quads [$inst getName] $inst
    }
}
set north_box [[dict get $quads u_quad0] getBBox]
set south_box [[dict get $quads u_quad2] getBBox]
set middle_box [[dict get $quads u_quad3] getBBox]
set band_bottom [$south_box yMax]
set band_top [$north_box yMin]
set quad_east [$middle_box xMax]

# Collect the instances of a unit by the prefix of their flat names
proc unit_cells {block prefix} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}\[./\]*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Make a fence region from a list of boxes and put the cells in it
proc add_fence {block name boxes insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    # Snap the edges inwards to the site and row grid, or the legalizer leaves
    # cells across them
    set core [$block getCoreArea]
    set row_site [[lindex [$block getRows] 0] getSite]
    set site [$row_site getWidth]
    set row [$row_site getHeight]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site)) * $site}]
        set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site)) * $site}]
        set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row)) * $row}]
        set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row)) * $row}]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach box [$region getBoundaries] {
        puts [format "Top placement: fence %s box (%.2f, %.2f) to (%.2f, %.2f) um" $name \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    puts "Top placement: fence $name holds [llength $insts] cells"
}

# Return the cell area of some units in DBU squared
proc unit_area {block units} {
    set area 0.0
    foreach unit $units {
        foreach inst [unit_cells $block $unit] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

# East fence at the north of the east region
# The scheduler, the AHB slave and the registers stay under the AHB pins. The
# fence is as tall as its cells need at 50% with a tenth more for repair, since
# at 60% the hub's nets overflowed global route where they enter the fence. The
# hub's units get fences of their own in hub_fences.tcl, and the message queue
# logic stays free at its SRAM and pins.
set east_west [expr {$quad_east + int(2.0 * $dbu)}]
set east_width [expr {[$core xMax] - $east_west}]
set east_units {u_sched u_ahb u_regs}
set east_area [unit_area $block $east_units]
set east_bottom [expr {[$core yMax] - int($east_area * 1.1 / 0.50 / $east_width)}]
if {$east_bottom < $band_top} {
    utl::error FLW 944 "Top placement: the east fence reaches below the band's top edge"
}
set east_rows [expr {double($east_width) * ([$core yMax] - $east_bottom)}]
puts [format "Top placement: %.0f um2 of cells in %s, %.1f%% of the fence" \
    [expr {$east_area / $dbu / $dbu}] [join $east_units] [expr {100.0 * $east_area / $east_rows}]]
set east_cells {}
foreach unit $east_units {
    lappend east_cells {*}[unit_cells $block $unit]
}
add_fence $block east_fence [list [list $east_west $east_bottom [$core xMax] [$core yMax]]] $east_cells

# Fence the hub by unit
# HUB_FENCES = 0 leaves the hub's units free, as up to the ninth run.
if {![info exists ::env(HUB_FENCES)] || $::env(HUB_FENCES)} {
    source [file join [file dirname [info script]] hub_fences.tcl]
} else {
    puts "Top placement: the hub's units are not fenced (HUB_FENCES = 0)"
}

# Keep global placement out of the plain channels
# Left open, they took 336 port registers and buffers from the crowded band
# centre, whose nets then had no way out but along the 40 um channels and
# overflowed onto the partitions. Their rows are taken out until global
# placement ends, and place_finish.tcl puts them back under soft blockages,
# so that the clock trunk and repair buffers may still use them. Hard
# blockages did this before the hub had fences, but the global placer counts
# their 98,151 um2 against every fence region, and a lane fence of 94,000 um2
# then had less than no room (GPL-0019, utilization -1,402%).
set channel_rows {}
foreach {west east} {u_quad0 u_quad1 u_quad2 u_quad3} {
    set west_box [[dict get $quads $west] getBBox]
    set east_box [[dict get $quads $east] getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] &&
            [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
            lappend channel_rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] \
                [$row getOrient] [$row getSiteCount] [$row getSpacing]]
            odb::dbRow_destroy $row
        }
    }
}
odb::dbStringProperty_create $block channel_rows $channel_rows
puts "Top placement: [llength $channel_rows] channel rows out until global placement ends"

# Place each partition's clock mux beside its clock pin
# The trunk comes down the channel, so the mux goes into the band just off the
# pin, on the legal row and site nearest to it.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach q {0 1 2 3} {
    set quad [dict get $quads u_quad$q]
    set clock_pin [$quad findITerm clk]
    if {$clock_pin eq "NULL"} {
        utl::error FLW 940 "Top placement: u_quad$q has no clk pin"
    }
    set pin_box [$clock_pin getBBox]
    set mux {}
    foreach inst [unit_cells $block u_clkmux_q$q] {
        set mux $inst
    }
    if {$mux eq {}} {
        utl::error FLW 941 "Top placement: clock mux u_clkmux_q$q not found"
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] >= $band_top - $row_height} {
        set y [expr {$band_top - 2 * $row_height}]
    } else {
        set y [expr {$band_bottom + $row_height}]
    }
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
            continue
        }
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} {
            continue
        }
        set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]
        if {$best eq {} || abs([$box yMin] - $y) < abs([lindex $best 1] - $y)} {
            set best [list $x [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq {}} {
        utl::error FLW 942 "Top placement: no band row under u_quad$q/clk"
    }
    lassign $best x y orient
    $mux setOrient $orient
    $mux setLocation $x $y
    $mux setPlacementStatus FIRM
    puts [format "Top placement: [$mux getName] at (%.2f, %.2f) um beside u_quad$q/clk" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
