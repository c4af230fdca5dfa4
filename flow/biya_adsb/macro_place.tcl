# Partition and SRAM placement

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set plain_channel 40.0

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the partitions and SRAMs
set quads [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "beam_quad"} {
        dict set quads [$inst getName] $inst
    } elseif {[$master isBlock]} {
        dict set srams [lindex [split [$inst getName] ./] 0] $inst
    }
}
foreach name {u_quad0 u_quad1 u_quad2 u_quad3} {
    if {![dict exists $quads $name]} {
        utl::error FLW 920 "Top floorplan: partition $name not found"
    }
}
foreach name {u_signature u_msg_queue} {
    if {![dict exists $srams $name]} {
        utl::error FLW 921 "Top floorplan: SRAM $name not found"
    }
}

# Place the partitions in two rows against the west, north and south core edges
# Every orientation puts the partition's pin group on its edge to the band and
# at its end next to the channel, so the four groups meet at the band centre.
set quad_master [[dict get $quads u_quad0] getMaster]
set quad_width [expr {[$quad_master getWidth] / double($dbu)}]
set quad_height [expr {[$quad_master getHeight] / double($dbu)}]
set west_x $core_left
set middle_x [snap_down [expr {$core_left + $quad_width + $plain_channel}] $site_width]
set north_y [snap_down [expr {$core_top - $quad_height}] 0.42]
set south_y $core_bottom
foreach {name x y orient} [list \
        u_quad0 $west_x $north_y R0 \
        u_quad1 $middle_x $north_y MY \
        u_quad2 $west_x $south_y MX \
        u_quad3 $middle_x $south_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [dict get $quads $name] setPlacementStatus FIRM
    puts "Top floorplan: $name at ($x, $y) $orient"
}
set band_bottom [expr {$south_y + $quad_height}]
set band_top $north_y
puts [format "Top floorplan: band from %.2f to %.2f um (%.2f um)" $band_bottom $band_top \
    [expr {$band_top - $band_bottom}]]

# Put the signature store in the east region at the band's height
# It stands east of the gap supply column (3.5 um from the partition and two
# rails of 28 um), with its pin edge up (MX), beside the pass sequencer and
# clear of the band. In the band east of the pin groups it took a quarter of
# the band's height where the combiner's nets run, and the nineteenth run's
# global route did not converge there.
set signature [dict get $srams u_signature]
set sram_width [expr {[[$signature getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$signature getMaster] getHeight] / double($dbu)}]
set quad_east 0.0
foreach name {u_quad1 u_quad3} {
    set quad_east [expr {max($quad_east, [[[dict get $quads $name] getBBox] xMax] / double($dbu))}]
}
set signature_x [snap_up [expr {$quad_east + 75.0}] $site_width]
set signature_y [expr {$core_bottom + [snap_up [expr {$band_bottom + 2.0 - $core_bottom}] $row_height]}]
place_macro -macro_name [$signature getName] -location [list $signature_x $signature_y] \
    -orientation MX -exact
$signature setPlacementStatus FIRM
puts "Top floorplan: [$signature getName] at ($signature_x, $signature_y) MX"

# Find the monitor keep-out from its TopMetal1 obstruction
set keepout [keepout_box $block]
set keepout_left [expr {[lindex $keepout 0] / double($dbu)}]
set keepout_top [expr {[lindex $keepout 3] / double($dbu)}]

# Put the message queue above the keep-out, flush with the east core edge
# Its pin edge faces up into the east region, next to the message pins. A strip
# of rows beside it would have no strap to reach.
set queue [dict get $srams u_msg_queue]
set queue_x [expr {$core_left + [snap_down [expr {$core_right - $sram_width - $core_left}] $site_width]}]
set queue_y [expr {$core_bottom + [snap_up [expr {$keepout_top + 20.0 - $core_bottom}] $row_height]}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation MX -exact
$queue setPlacementStatus FIRM
puts "Top floorplan: [$queue getName] at ($queue_x, $queue_y) MX"
