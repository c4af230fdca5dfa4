# SRAM interface registers

# Place every register that alone drives or loads an SRAM pin at that pin, in
# the channel rows next to the SRAM's pin edge, and fix it before global
# placement. The logic around them then settles at the channel mouths and not
# under the column, from where its nets would have to cross an SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]

# Return the flop at the other end of a two-pin net, or nothing
proc interface_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return {}
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set cell [$other getInst]
        if {[string match sg13g2_sdfrbpq_* [[$cell getMaster] getName]]} {
            return $cell
        }
    }
    return {}
}

set fixed 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set pins_south [expr {[$sram getOrient] in {R0 MY}}]

    # Collect the flops by row: outputs nearest the SRAM, inputs behind them
    set rows [dict create 0 {} 1 {} 2 {} 3 {}]
    set out_index 0
    set in_index 0
    foreach iterm [$sram getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set cell [interface_flop $iterm]
        if {$cell eq ""} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[$mterm getIoType] eq "OUTPUT"} {
            set row [expr {$out_index % 2}]
            incr out_index
        } else {
            set row [expr {2 + $in_index % 2}]
            incr in_index
        }
        dict lappend rows $row [list $pin_x $cell]
    }

    # Legalize each row from west to east and fix the flops
    dict for {row entries} $rows {
        if {$pins_south} {
            set y [expr {[$box yMin] - ($row + 1) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $row * $row_height}]
        }
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        if {!$pins_south && $y < [$box yMax]} {
            set y [expr {$y + $row_height}]
        }
        set next_x [$core xMin]
        foreach entry [lsort -integer -index 0 $entries] {
            lassign $entry pin_x cell
            set width [[$cell getMaster] getWidth]
            set x [expr {$pin_x - $width / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            if {$x < $next_x} {
                set x $next_x
            }
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            set next_x [expr {$x + $width}]
            incr fixed
        }
    }
}
puts "SRAM interface: $fixed registers fixed at their pins"
