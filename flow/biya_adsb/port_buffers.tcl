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
