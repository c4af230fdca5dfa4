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

# Make a fence region from a list of boxes and put the units' cells in it
proc add_fence {block name boxes units} {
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
    set count 0
    foreach unit $units {
        foreach inst [unit_cells $block $unit] {
            $group addInst $inst
            incr count
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach box [$region getBoundaries] {
        puts [format "Top placement: fence %s box (%.2f, %.2f) to (%.2f, %.2f) um" $name \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    puts "Top placement: fence $name holds $count cells of [join $units]"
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

# Find the message SRAM at the south of the east region
set queue {}
foreach inst [$block getInsts] {
    if {[string match u_msg_queue* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set queue $inst
    }
}
if {$queue eq {}} {
    utl::error FLW 943 "Top placement: message SRAM not found"
}
set east_west [expr {$quad_east + int(2.0 * $dbu)}]
set east_width [expr {[$core xMax] - $east_west}]

# Leave a strip of free rows above the message SRAM
# The queue logic and the message port buffers belong at the SRAM's pin edge
# and the message pins. With the pass fence right on the SRAM they had no rows
# between it, the keep-out and the fences, and sat inside those through global
# placement, where the placer could not drive the overflow down. The strip is
# as tall as the message pin group, which puts the queue logic near 50%.
set queue_units {u_msgq}
set queue_area [unit_area $block $queue_units]
set message_pins 0
foreach bterm [$block getBTerms] {
    if {[string match msg_* [$bterm getName]]} {
        incr message_pins
    }
}
set strip_height [expr {max(int($queue_area / 0.50 / $east_width), int($message_pins * 0.84 * 1.1 * $dbu))}]
set strip_top [expr {[[$queue getBBox] yMax] + int(6.0 * $dbu) + $strip_height}]
puts [format "Top placement: %.0f um2 of cells in %s, strip of %.2f um above the message SRAM" \
    [expr {$queue_area / $dbu / $dbu}] [join $queue_units] [expr {$strip_height / $dbu}]]

# Pass fence over the strip
# The band has about 0.4 mm2 of rows, less than the hub alone needs, so the
# hub's pass engine (estimate, combiner and sequencer) moves to the east
# region next to the scheduler that dispatches it. It spans the band's height
# where the band ends. The window lanes, the event merge and the configuration
# fan-out have no fence: their ports pull them towards the partitions' pin
# groups at the band centre, and the sample pipeline's input registers to the
# west pins. The fence is as tall as its cells need at 60% with a tenth more
# for repair.
set pass_units {u_hub/u_combiner u_hub/u_estimate u_hub/u_sequencer}
set pass_area [unit_area $block $pass_units]
set pass_top [expr {$strip_top + int($pass_area * 1.1 / 0.60 / $east_width)}]
puts [format "Top placement: %.0f um2 of cells in %s" [expr {$pass_area / $dbu / $dbu}] [join $pass_units]]
add_fence $block pass_fence [list [list $east_west $strip_top [$core xMax] $pass_top]] $pass_units

# East fence over the rest of the east region
# The scheduler, the AHB slave and the registers stay under the AHB pins.
set east_units {u_sched u_ahb u_regs}
set east_area [unit_area $block $east_units]
set east_bottom [expr {$pass_top + int(2.0 * $dbu)}]
set east_rows [expr {double([$core xMax] - $east_west) * ([$core yMax] - $east_bottom)}]
puts [format "Top placement: %.0f um2 of cells in %s, %.1f%% of the fence" \
    [expr {$east_area / $dbu / $dbu}] [join $east_units] [expr {100.0 * $east_area / $east_rows}]]
if {$east_area / $east_rows > 0.62} {
    utl::error FLW 944 "Top placement: the east fence is too small for its cells"
}
add_fence $block east_fence [list [list $east_west $east_bottom [$core xMax] [$core yMax]]] $east_units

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
