# Hub fences

# Sourced from place.tcl, whose block, dbu, core, quads, band and add_fence it
# uses. Every fence holds its unit's cells at its density with a tenth more
# for repair buffers: 60% between the pin groups, which the band's height
# allows, and 45% for the sequencer in the east region.
#
# The combiner stays free, east of the estimate and into the east region.
# Fenced there at 60% and at 45%, its multipliers' logic spread (the nets of
# a product path carried two to three times the capacitance of the free
# placement), and after the tree their products missed by 7.05 and 4.13 ns.
source [file join [file dirname [info script]] hub_units.tcl]
set hub_density 0.60
set unit_density [dict create u_hub/u_sequencer 0.45]
set lane_width 560.0
set unit_of [hub_unit_map $block]
puts "Hub fences: $::hub_unnamed hub cells have no unit and stay free"

# Collect each unit's cells and the rows they need
set um [expr {double($dbu)}]
set unit_cells [dict create]
set unit_area [dict create]
set unit_need [dict create]
foreach unit $::hub_units {
    dict set unit_cells $unit {}
    dict set unit_area $unit 0.0
}
dict for {name unit} $unit_of {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    dict lappend unit_cells $unit $inst
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / $um / $um}]
}
foreach unit $::hub_units {
    set density [expr {[dict exists $unit_density $unit] ? [dict get $unit_density $unit] : $hub_density}]
    dict set unit_need $unit [expr {[dict get $unit_area $unit] * 1.1 / $density}]
}

# Return the row area in um2 that some boxes in um hold
proc rows_in {block boxes um} {
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box $boxes {
            lassign [lmap value $box {expr {$value * $um}}] x0 y0 x1 y1
            if {[$row_box yMin] >= $y0 - 1 && [$row_box yMax] <= $y1 + 1} {
                set overlap [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
                if {$overlap > 0} {
                    set rows [expr {$rows + double($overlap) * [$row_box dy] / $um / $um}]
                }
            }
        }
    }
    return $rows
}

# Take the landmarks in um
set channel_x [expr {([[[dict get $quads u_quad0] getBBox] xMax] + [[[dict get $quads u_quad1] getBBox] xMin]) / 2.0 / $um}]
set band_low [expr {$band_bottom / $um}]
set band_high [expr {$band_top / $um}]
set east_edge [expr {$quad_east / $um}]
set signature_box [[$block findInst u_signature.u_macro] getBBox]
set signature_west [expr {[$signature_box xMin] / $um}]
set east_fence_low [expr {$east_bottom / $um}]

# Lanes at their pin groups
# Each lane runs from the channel line outwards, over its partition's pin
# group, and in from the band edge that its partition faces. Lane 3 stops
# 2 um short of the signature SRAM if that stands nearer, and grows taller
# instead.
set lane3_width [expr {min($lane_width, $signature_west - 2.0 - $channel_x)}]
set lane_boxes [dict create]
foreach {unit west east north} [list \
        u_hub/u_lane0 [expr {$channel_x - $lane_width}] $channel_x 1 \
        u_hub/u_lane1 $channel_x [expr {$channel_x + $lane_width}] 1 \
        u_hub/u_lane2 [expr {$channel_x - $lane_width}] $channel_x 0 \
        u_hub/u_lane3 $channel_x [expr {$channel_x + $lane3_width}] 0] {
    set height [expr {[dict get $unit_need $unit] / ($east - $west)}]
    if {$north} {
        dict set lane_boxes $unit [list $west [expr {$band_high - $height}] $east $band_high]
    } else {
        dict set lane_boxes $unit [list $west $band_low $east [expr {$band_low + $height}]]
    }
}
set north_lanes_low [expr {min([lindex [dict get $lane_boxes u_hub/u_lane0] 1], [lindex [dict get $lane_boxes u_hub/u_lane1] 1])}]
set south_lanes_high [expr {max([lindex [dict get $lane_boxes u_hub/u_lane2] 3], [lindex [dict get $lane_boxes u_hub/u_lane3] 3])}]

# Event merge and configuration fan-out between the lanes
# They share the strip between the north and south lanes, centred on the
# channel line and as wide as their cells need.
set merge_units {u_hub/u_event_merge u_hub/u_config_fanout}
set merge_need [expr {[dict get $unit_need u_hub/u_event_merge] + [dict get $unit_need u_hub/u_config_fanout]}]
set merge_width [expr {$merge_need / ($north_lanes_low - $south_lanes_high)}]
set merge_box [list [expr {$channel_x - $merge_width / 2}] $south_lanes_high \
    [expr {$channel_x + $merge_width / 2}] $north_lanes_low]
if {[lindex $merge_box 2] > $signature_west} {
    utl::error FLW 950 "Hub fences: the event merge reaches the signature SRAM"
}

# Estimate between the lanes, east of the merge
# It takes 416 bits of sums from the four lanes and writes one 64-bit word at
# a time, so it stays beside the lanes and the signature SRAM's bus runs east.
set estimate_width [expr {[dict get $unit_need u_hub/u_estimate] / ($north_lanes_low - $south_lanes_high)}]
set estimate_west [expr {[lindex $merge_box 2] + 2.0}]
set estimate_box [list $estimate_west $south_lanes_high [expr {$estimate_west + $estimate_width}] $north_lanes_low]
if {[lindex $estimate_box 2] > $signature_west} {
    utl::error FLW 951 "Hub fences: the estimate reaches the signature SRAM"
}

# Sequencer in the east region below the east fence
# Supply columns cut rows there, so the box widens until its rows suffice.
set sequencer_box [list [expr {$east_edge + 2.0}] $band_high [expr {$east_edge + 2.0}] $east_fence_low]
while {[rows_in $block [list $sequencer_box] $um] < [dict get $unit_need u_hub/u_sequencer]} {
    lset sequencer_box 2 [expr {[lindex $sequencer_box 2] + 10.0}]
}

# Make the fences
foreach {name boxes units} [list \
        hub_lane0 [list [dict get $lane_boxes u_hub/u_lane0]] u_hub/u_lane0 \
        hub_lane1 [list [dict get $lane_boxes u_hub/u_lane1]] u_hub/u_lane1 \
        hub_lane2 [list [dict get $lane_boxes u_hub/u_lane2]] u_hub/u_lane2 \
        hub_lane3 [list [dict get $lane_boxes u_hub/u_lane3]] u_hub/u_lane3 \
        hub_merge [list $merge_box] $merge_units \
        hub_estimate [list $estimate_box] u_hub/u_estimate \
        hub_sequencer [list $sequencer_box] u_hub/u_sequencer] {
    set cells {}
    set cell_area 0.0
    foreach unit $units {
        lappend cells {*}[dict get $unit_cells $unit]
        set cell_area [expr {$cell_area + [dict get $unit_area $unit]}]
    }
    add_fence $block $name [lmap box $boxes {lmap value $box {expr {int(round($value * $um))}}}] $cells
    set rows [rows_in $block $boxes $um]
    puts [format "Hub fences: %s holds %.0f um2 of cells in %.0f um2 of rows (%.1f%%)" $name \
        $cell_area $rows [expr {100.0 * $cell_area / max($rows, 1.0)}]]
}
