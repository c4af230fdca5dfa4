# Turn placed cells to their rows' orientation
#
# Incremental legalization leaves a cell where repair put it when that site is
# free, and keeps the orientation that the cell was created with. On the
# tenth run 34 repair and hold buffers that global route's repair added stood
# in R0 on MX rows, so that their supply pins lay on the wrong rails: sign-off's
# grid check found 277 supply pins and shapes cut off, and the final report
# stopped (PSM-0069). Each cell keeps its lower-left corner.

proc orient_to_rows {} {
    set block [ord::get_db_block]
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set turned 0
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $row_orient $y]} {
            continue
        }
        set want [dict get $row_orient $y]
        set have [$inst getOrient]
        if {$want eq "R0"} {
            set fixed [dict get {R0 R0 MY MY MX R0 R180 MY} $have]
        } elseif {$want eq "MX"} {
            set fixed [dict get {MX MX R180 R180 R0 MX MY R180} $have]
        } else {
            continue
        }
        if {$fixed ne $have} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $fixed
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr turned
        }
    }
    puts "Row orientation: $turned cells turned to their rows' orientation"
    return $turned
}
