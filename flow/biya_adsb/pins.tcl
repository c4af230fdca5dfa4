# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the band, the channel and the east region
set quads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "beam_quad"} {
        dict set quads [$inst getName] [$inst getBBox]
    }
}
set band_bottom [expr {[[dict get $quads u_quad2] yMax] / double($dbu)}]
set band_top [expr {[[dict get $quads u_quad0] yMin] / double($dbu)}]
set channel_west [expr {[[dict get $quads u_quad0] xMax] / double($dbu)}]
set channel_east [expr {[[dict get $quads u_quad1] xMin] / double($dbu)}]
set east_west [expr {[[dict get $quads u_quad3] xMax] / double($dbu)}]

# Collect the signal ports by name pattern
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Centre a pin group of a given length on a point of an edge
# Pins keep two tracks apart, 0.84 um on the horizontal layers and 0.96 um on
# the vertical ones, with 10% to spare.
proc pin_group {edge centre names} {
    set pitch [expr {$edge in {left right} ? 0.84 : 0.96}]
    set half [expr {[llength $names] * $pitch * 1.1 / 2.0}]
    set low [expr {$centre - $half}]
    set high [expr {$centre + $half}]
    set_io_pin_constraint -region $edge:$low-$high -pin_names $names
    puts [format "Top pins: %d on the %s edge from %.1f to %.1f um" [llength $names] $edge $low $high]
}

# Samples on the west edge around the band
pin_group left [expr {($band_bottom + $band_top) / 2.0}] [ports_matching $block {smp*}]

# Clocks on the north edge at the channel between u_quad0 and u_quad1
pin_group top [expr {($channel_west + $channel_east) / 2.0}] [ports_matching $block {clk tclk_*}]

# AHB, scan, test and reset pins on the north edge of the east region
set north_names [ports_matching $block {ahb_* hclk scan_* test_mode rst_n}]
pin_group top [expr {($east_west + [$core xMax] / double($dbu)) / 2.0}] $north_names

# Message stream on the east edge, just above the message SRAM
# The group starts 6 um above the SRAM, at its pin edge, where the queue logic sits.
set queue_top {}
foreach inst [$block getInsts] {
    if {[string match u_msg_queue* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set queue_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
}
if {$queue_top eq {}} {
    utl::error FLW 951 "Top pins: message SRAM not found"
}
set message_names [ports_matching $block {msg_*}]
pin_group right [expr {$queue_top + 6.0 + [llength $message_names] * 0.84 * 1.1 / 2.0}] $message_names

# Check that every signal port has a side
set placed [concat [ports_matching $block {smp* clk tclk_* ahb_* hclk scan_* test_mode rst_n msg_*}]]
set all [ports_matching $block {*}]
if {[llength $placed] != [llength $all]} {
    utl::error FLW 950 "Top pins: [expr {[llength $all] - [llength $placed]}] ports have no pin group"
}
