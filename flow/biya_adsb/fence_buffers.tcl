# Repair cells into their fences

# Buffers that the resizer adds join no group, so the legalizer would push every
# one that lands in an exclusive fence out of it. Each such cell joins the group
# of the fence that holds its origin. Cells outside stay free, since the hub
# fills the east region right up to the east fence.
set block [ord::get_db_block]
set core [$block getCoreArea]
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
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    # Take a cell at a pin outside the core as if it stood on the core's edge
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    set best {}
    foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set best $group
        }
    }
    if {$best ne {}} {
        $best addInst $inst
        incr joined
    }
}
puts "Fence cells: $joined new cells join the fence that holds them"
