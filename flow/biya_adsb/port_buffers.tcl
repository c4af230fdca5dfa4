# Port buffers into the fences

# Buffer the ports here instead of in the flow's own step, so that each buffer
# whose pin lies on a fence's edge can join that fence. Left free, the buffers
# at the AHB and scan pins sat deep inside the east fence, where the top level
# has no rows, and the global placer could never move them out.
buffer_ports

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the fence boxes
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Join each buffer to the fence within two rows of its pin
# The pin is first moved onto the core's edge.
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set fence {}
    foreach entry $fences {
        lassign $entry group x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {$dx + $dy <= 2 * $row_height} {
            set fence $group
        }
    }
    if {$fence eq {}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            $fence addInst $inst
            incr joined
        }
    }
}
puts "Port buffers: $joined join the fence at their pin"

# Hold the port buffers and crowded fence nets through global placement
# Timing-driven placement starts with remove_buffers, which would take out
# the port buffers above, and the flow does not buffer the ports again. The
# nets between the ports and their buffers are held, which keeps the buffers,
# where holding the buffers themselves would stop repair_design on every net
# that they load (RSZ-3006). The placer's rebuffering also stops with RSZ-2008
# on a net with more than 8 loads at one point, which happens while a fence's
# cells are still clamped in a corner of their region: first the 31 read
# multiplexers of u_regs/access_addr[2] at the south-west corner of the east
# fence, and with the hub fenced the die-wide reset rst_main_n. Nets with more
# than 8 loads in one fence are therefore left out of the placer's buffering.
# place_finish.tcl frees both kinds again.
set ::placement_held_nets {}
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    $net setDoNotTouch 1
    lappend ::placement_held_nets $net
    incr port_nets
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 10} {
        continue
    }
    set loads [dict create]
    foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL" && [$iterm isInputSignal]} {
            dict incr loads [$group getName]
        }
    }
    if {[dict size $loads] > 0 && [tcl::mathfunc::max {*}[dict values $loads]] > 8} {
        $net setDoNotTouch 1
        lappend ::placement_held_nets $net
    }
}
puts "Port buffers: $port_nets port nets and [expr {[llength $::placement_held_nets] - $port_nets}] fence nets held until global placement ends"
