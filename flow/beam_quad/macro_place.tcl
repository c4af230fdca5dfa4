# SRAM column

# The four SRAMs stand in a column along the west edge, in two pairs whose pin
# edges face each other across an interface channel: ring banks 0 and 1 across
# the upper channel, ring bank 2 and the magnitude line across the lower one.
# Every macro pin is on the bottom edge in R0. The magnitude line stands on the
# south edge of the core in MX, so that no logic lies under the column.
# Run D put the magnitude line in R0 over a strip of logic along the south
# edge: 217 nets then crossed it between the lower channel and the strip
# (ring bank 2's read data to a multiplexer in the strip, reset and repair
# buffers, clock nets), on TopMetal1 alone, and detailed routing stalled over
# it. Before that, the magnitude line in MX above the strip had its own logic
# in the strip reach its pins over it (544 router violations). With the line on
# the edge, the strip's height goes to the lower channel instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set channel_height 150.0
set back_gap 7.56

# Find the ring banks and the magnitude line by their masters
set ring_banks {}
set magnitude_lines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x64_* $master]} {
        lappend ring_banks $inst
    } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
        lappend magnitude_lines $inst
    }
}
set ring_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ring_banks]
if {[llength $ring_banks] != 3 || [llength $magnitude_lines] != 1} {
    utl::error FLW 910 "Expected three 512x64 ring banks and one 256x64 magnitude line, found [llength $ring_banks] and [llength $magnitude_lines]"
}
lassign $ring_banks bank0 bank1 bank2
set column [list $bank0 R0 $bank1 MX $bank2 R0]
set magnitude_line [lindex $magnitude_lines 0]

# Place the ring banks from the north edge down
set top $core_top
set gaps [list $channel_height $back_gap]
set index 0
foreach {inst orient} $column {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set rows [expr {floor(($top - $height - $core_bottom) / $row_height + 1e-6)}]
    set y [expr {$core_bottom + $rows * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient
    puts "SRAM column: [$inst getName] at ($core_left, $y) $orient"
    if {$index < 2} {
        set top [expr {$y - [lindex $gaps $index]}]
    }
    incr index
}

# Put the magnitude line on the south edge, its pins facing ring bank 2
place_macro -macro_name [$magnitude_line getName] -location [list $core_left $core_bottom] -orientation MX
puts "SRAM column: [$magnitude_line getName] at ($core_left, $core_bottom) MX"
lappend column $magnitude_line MX

# Keep cells out of the gap between the two pairs' backs, which no pin faces
set back_top [expr {[[$bank1 getBBox] yMin] / double($dbu)}]
set back_bottom [expr {[[$bank2 getBBox] yMax] / double($dbu)}]
set column_right [expr {[[$bank0 getBBox] xMax] / double($dbu)}]
odb::dbBlockage_create $block [$core xMin] [expr {int($back_bottom * $dbu)}] \
    [expr {int($column_right * $dbu)}] [expr {int($back_top * $dbu)}]

# Keep global placement out of both channels
# No signal can cross an SRAM on Metal4, so the column's only vertical tracks
# are TopMetal1's. With the upper channel open, the placer put the ring read
# multiplexer there, between two of the three banks, and ring bank 2's read data
# crossed two SRAMs to reach it (1,080 overflows in global routing, all over the
# column). With the lower channel open, it put the multiplexer there instead,
# and 192 nets crossed ring banks 1 and 2. With both channels closed, the logic
# between the banks settles east of the column, and the channel mouths carry
# every SRAM net. The lower channel's east 200 um stay open, since with the
# whole channel closed the logic east of the column stood at 58% of its rows,
# and global routing overflowed by 71 at the upper channel's mouth. The
# blockages last only through global placement: sram_registers.tcl removes them.
set column_edge [[$bank0 getBBox] xMax]
set lower_open_edge [expr {$column_edge - round(200.0 * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [[$bank1 getBBox] yMax] $column_edge [[$bank0 getBBox] yMin]
odb::dbBlockage_create $block [$core xMin] [[$magnitude_line getBBox] yMax] $lower_open_edge [[$bank2 getBBox] yMin]

# Fix the column, so that the stock macro placer that follows leaves it alone
foreach {inst orient} $column {
    $inst setPlacementStatus FIRM
}
