# Top power grid

# Connect cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Find the partitions, the SRAM masters and the keep-out
set quad_boxes {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "beam_quad"} {
        lappend quad_boxes [$inst getBBox]
    } elseif {[$master isBlock]} {
        lappend sram_masters [$master getName]
    }
}
set sram_masters [lsort -unique $sram_masters]
set quad_east 0
set channel_west [$core xMax]
set channel_east 0
foreach box $quad_boxes {
    set quad_east [expr {max($quad_east, [$box xMax])}]
}
foreach box $quad_boxes {
    if {[$box xMin] > [$core xMin]} {
        set channel_east [expr {max($channel_east, [$box xMin])}]
    } else {
        set channel_west [expr {min($channel_west, [$box xMax])}]
    }
}
lassign [keepout_box $block] keepout_left - - keepout_top
set channel_west [expr {$channel_west / double($dbu)}]
set channel_east [expr {$channel_east / double($dbu)}]
set quad_east [expr {$quad_east / double($dbu)}]
set keepout_left [expr {$keepout_left / double($dbu)}]
set keepout_top [expr {$keepout_top / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Place TopMetal1 pairs (a VDD rail, 4 um, then a VSS rail) by the west edge
# of the first VDD rail. pdngen counts the offset to the rail's centre.
proc add_pairs {x width count pitch} {
    upvar core_left core_left
    add_pdn_stripe -grid top -layer TopMetal1 -width $width -spacing 4.0 -starts_with POWER \
        -offset [expr {$x + $width / 2.0 - $core_left}] -pitch $pitch \
        -number_of_straps $count -extend_to_core_ring
}

# Place a supply column as one wide pair
proc add_column {x width} {
    upvar core_left core_left
    add_pairs $x $width 1 [expr {2.0 * $width + 8.0}]
    puts [format "Top grid: TopMetal1 column %.2f um a rail from x = %.2f um" $width $x]
}

# Fill a stretch between columns with 4 um pairs at a 50.4 um pitch
# The pairs keep 10 um from the columns on either side.
proc add_straps {west east} {
    upvar core_left core_left
    set count [expr {int(floor(($east - $west - 20.0 - 12.0) / 50.4)) + 1}]
    add_pairs [expr {$west + 10.0}] 4.0 $count 50.4
    puts [format "Top grid: %d TopMetal1 pairs from x = %.2f um" $count [expr {$west + 10.0}]]
}

# Core ring and cell rails
# The ring's west and east sides are the outer supply columns. The north and
# south sides are narrower so that the ring fits the 60 um margins. No
# TopMetal1 rail is wider than 28 um, since the kit's rules want slits in a
# TopMetal1 line over 30 um wide (Slt.c.TM1), and pdngen cuts none.
# pdngen checks the fit of each side against the other layer's width, so the
# check is waived here and the fit is checked after the grid is built.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {24.0 28.0} -spacings {4.0 4.0} \
    -core_offsets {4.0 4.0} -allow_out_of_die
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Supply columns
# One in the plain channels, one in the gap between the south-middle partition
# and the keep-out, one in the middle of the east region. pdngen keeps a wide
# strap 3.28 um from a partition's obstruction and drops it where it is
# closer, so the first two keep 3.5 um from the partitions. The gap column
# takes at most 28 um a rail, like the east one, and straps fill the rest of
# a wider gap.
set clearance 3.5
set channel_column [expr {($channel_east - $channel_west - 2.0 * $clearance - 4.0) / 2.0}]
set channel_x [expr {$channel_west + $clearance}]
add_column $channel_x $channel_column
set gap_column [expr {min(($keepout_left - $quad_east - $clearance - 4.0 - 4.0) / 2.0, 28.0)}]
set gap_x [expr {$quad_east + $clearance}]
add_column $gap_x $gap_column
set east_column 28.0
set east_x [expr {($keepout_left + $core_right) / 2.0 - $east_column - 2.0}]
add_column $east_x $east_column

# TopMetal1 straps over the cell areas
# They fall away over the partitions, whose obstructions cover TopMetal1, and
# so serve the band and the east region.
add_straps $core_left $channel_x
add_straps [expr {$channel_x + 2.0 * $channel_column + 4.0}] $quad_east
add_straps [expr {$gap_x + 2.0 * $gap_column + 4.0}] $east_x
add_straps [expr {$east_x + 2.0 * $east_column + 4.0}] $core_right

# TopMetal2 straps across the die
# They join every partition strap, every column and the ring. The offset puts
# a VDD strap 4 um above the keep-out, so that one pair closes the ring around it.
set pitch 50.4
set first_strap [expr {$keepout_top + 4.0 + 5.0 - $core_bottom}]
set first_strap [expr {$first_strap - floor($first_strap / $pitch) * $pitch}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch $pitch -offset $first_strap \
    -spacing 15.2 -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps meet.
define_pdn_grid -name quad -macro -cells beam_quad -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# SRAMs
# Metal5 straps cross their upright Metal4 supply pins and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
