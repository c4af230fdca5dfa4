# Blockages after global placement

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]

# Block placement over the keep-out
# Its rows are already cut, and the blockage keeps repair and ECO cells out too.
odb::dbBlockage_create $block {*}[keepout_box $block]

# Put the channel rows back under soft blockages
# The clock trunk and repair buffers may use the channels, new logic may not.
set property [odb::dbStringProperty_find $block channel_rows]
if {$property eq "NULL"} {
    utl::error FLW 945 "Top placement: the channel rows were not recorded"
}
set sites [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
        dict set sites [$site getName] $site
    }
}
foreach entry [$property getValue] {
    lassign $entry name site_name x y orient count spacing
    odb::dbRow_create $block $name [dict get $sites $site_name] $x $y $orient HORIZONTAL $count $spacing
}
odb::dbProperty_destroy $property
foreach {west east} {u_quad0 u_quad1 u_quad2 u_quad3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# Free the nets that port_buffers.tcl held
if {[info exists ::placement_held_nets]} {
    foreach net $::placement_held_nets {
        $net setDoNotTouch 0
    }
    puts "Top placement: [llength $::placement_held_nets] held nets freed"
}
