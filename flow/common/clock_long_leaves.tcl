# Registers far from their clock driver

# The tree builder's branch nets can drive a register or two directly, besides
# the next level's buffers, and the fences hold the hub's units apart: on the
# eleventh run clkbuf_6_1__f_clk_top_regs drove u_hub/u_lane2.capture_valid
# 830 um away, global route's estimate gave that clock pin 240 ps of slew at the
# slow corner, and sign-off read 307 ps at the typical corner against its
# 150 ps, at 6 hub registers in all. The flow times no typical corner, and the
# estimate read the routed slew short. Each register more than
# CLOCK_LEAF_REACH_UM from its clock net's driver (Manhattan, cell origins)
# is grouped, in x order, with the far registers of the same net within
# CLOCK_LEAF_GROUP_UM of the group's first, and each group gets a
# CLOCK_LEAF_CELL at its centre, so that the long wire ends at a buffer's input
# and the registers' clock pins are driven over short wires.
# The partition's tree does the same: the read-data gate of its window port
# drove u_window_port.win_rd_data[1] from a leaf buffer 628 um away, and
# sign-off read 193.67 ps of clock slew at that pin at the typical corner.
set leaf_dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {$::env(CLOCK_LEAF_REACH_UM) * $leaf_dbu}]
set leaf_group [expr {$::env(CLOCK_LEAF_GROUP_UM) * $leaf_dbu}]
set leaf_nets 0
set leaf_buffers 0
set leaf_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    if {$driver eq {} || [llength $registers] == 0} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set groups {}
    set group {}
    foreach point [lsort -integer -index 0 $far] {
        lassign $point x y
        if {[llength $group] > 0} {
            lassign [lindex $group 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) > $leaf_group} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $point
    }
    lappend groups $group
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach point $group {
            lassign $point x y name
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins $name]
        }
        set count [llength $group]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CLOCK_LEAF_CELL) \
            -location [list [expr {double($sum_x) / $count / $leaf_dbu}] [expr {double($sum_y) / $count / $leaf_dbu}]] \
            -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
        incr leaf_buffers
        incr leaf_registers $count
    }
    puts "Clock leaves: [$net getName] ([[$driver getInst] getName]): [llength $far] of [llength $registers] registers beyond $::env(CLOCK_LEAF_REACH_UM) um, in [llength $groups] groups"
    incr leaf_nets
}
puts "Clock leaves: $leaf_registers registers on $leaf_nets clock nets given $leaf_buffers buffers"
if {$leaf_buffers > 0} {
    detailed_placement
}
