# SRAM column

# The four SRAMs stand in a column along the west edge. Ring banks 0 and 1 face
# each other across the upper channel, ring bank 2 faces down into the lower
# channel, and the magnitude line faces down into the strip under the column,
# where its own logic lies. Every macro pin is on the bottom edge in R0.
# With the magnitude line in MX facing the lower channel, the magnitude logic
# in the strip reached its pins over the SRAM on TopMetal1 only, and detailed
# routing stalled at 544 violations over it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set channel_height 140.0
set lower_channel_height 100.0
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
set column [list $bank0 R0 $bank1 MX $bank2 R0 [lindex $magnitude_lines 0] R0]

# Place the column from the north edge down
set top $core_top
set gaps [list $channel_height $back_gap $lower_channel_height]
set index 0
foreach {inst orient} $column {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set rows [expr {floor(($top - $height - $core_bottom) / $row_height + 1e-6)}]
    set y [expr {$core_bottom + $rows * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient
    puts "SRAM column: [$inst getName] at ($core_left, $y) $orient"
    set top $y
    if {$index < 3} {
        set top [expr {$top - [lindex $gaps $index]}]
    }
    incr index
}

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
# column). With both channels closed, the logic between the banks settles east
# of the column, and the channels are 140 um high so that their mouths carry
# every SRAM net. The strip under the column stays open, so that the logic
# area east of the column is not the only one. The blockages last only through
# global placement: sram_registers.tcl removes them.
set upper_channel_top [[$bank0 getBBox] yMin]
set upper_channel_bottom [[$bank1 getBBox] yMax]
set lower_channel_top [[$bank2 getBBox] yMin]
set magnitude_box [[lindex $magnitude_lines 0] getBBox]
odb::dbBlockage_create $block [$core xMin] $upper_channel_bottom [$magnitude_box xMax] $upper_channel_top
odb::dbBlockage_create $block [$core xMin] [$magnitude_box yMax] [$magnitude_box xMax] $lower_channel_top

# Fix the column, so that the stock macro placer that follows leaves it alone
foreach {inst orient} $column {
    $inst setPlacementStatus FIRM
}
