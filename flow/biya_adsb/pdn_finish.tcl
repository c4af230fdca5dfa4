# Keep-out cut and supply taps

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_layer [$tech findLayer TopMetal2]

# Find the keep-out
lassign [keepout_box $block] keep_left keep_bottom keep_right keep_top

# Cut the grid back to 2 um outside the keep-out
# Horizontal shapes end west of it and vertical ones start north of it. Vias
# that touch the cleared square go entirely.
set clear [expr {int(2.0 * $dbu)}]
set clear_left [expr {$keep_left - $clear}]
set clear_top [expr {$keep_top + $clear}]
set removed_vias 0
set cut_shapes 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $clear_left || [$box yMin] >= $clear_top} {
                continue
            }
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr removed_vias
                continue
            }
            set layer [$box getTechLayer]
            set shape_type [$box getWireShapeType]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            odb::dbSBox_destroy $box
            incr cut_shapes
            if {$x1 - $x0 > $y1 - $y0} {
                if {$x0 < $clear_left} {
                    odb::dbSBox_create $swire $layer $x0 $y0 $clear_left $y1 $shape_type
                }
            } elseif {$y1 > $clear_top} {
                odb::dbSBox_create $swire $layer $x0 $clear_top $x1 $y1 $shape_type
            }
        }
    }
}
puts "Top grid: $cut_shapes supply shapes cut back and $removed_vias vias removed at the keep-out"

# Check that the ring stays inside the die
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                utl::error FLW 931 "Top grid: $net_name shape at [$box xMin] [$box yMin] leaves the die"
            }
        }
    }
}

# Collect each net's ring sides and TopMetal1 columns
# A column is a TopMetal1 shape at least 10 um wide, the ring sides included.
proc supply_shapes {net layer_name min_width} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {min([$box getDX], [$box getDY]) >= $min_width} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $shapes
}

# Place six TopMetal2 taps a rail where the columns meet the ring
# North: west corner, channel line and east region. South: west corner,
# channel line and the gap beside the keep-out.
set quad_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "beam_quad"} {
        lappend quad_boxes [$inst getBBox]
    }
}
set quad_east 0
set channel_west [$core xMax]
foreach box $quad_boxes {
    set quad_east [expr {max($quad_east, [$box xMax])}]
    if {[$box xMin] == [$core xMin]} {
        set channel_west [expr {min($channel_west, [$box xMax])}]
    }
}
set min_column [expr {int(10.0 * $dbu)}]
set taps_file [open [file join $::env(RESULTS_DIR) supply_taps.txt] w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rings [supply_shapes $net TopMetal2 [expr {int(20.0 * $dbu)}]]
    set north_ring {}
    set south_ring {}
    foreach shape $rings {
        lassign $shape x0 y0 x1 y1 shape_type
        if {$shape_type ne "RING"} {
            continue
        }
        if {$north_ring eq {} || $y0 > [lindex $north_ring 1]} {
            set north_ring $shape
        }
        if {$south_ring eq {} || $y0 < [lindex $south_ring 1]} {
            set south_ring $shape
        }
    }
    set columns [supply_shapes $net TopMetal1 $min_column]
    set west_column {}
    set channel_column {}
    set gap_column {}
    set east_column {}
    foreach shape $columns {
        lassign $shape x0 y0 x1 y1
        if {$y1 - $y0 < $x1 - $x0} {
            continue
        }
        if {$x1 <= [$core xMin]} {
            set west_column $shape
        } elseif {$x0 >= $channel_west && $x1 <= $channel_west + int(50 * $dbu)} {
            set channel_column $shape
        } elseif {$x0 >= $quad_east && $x1 <= $keep_left} {
            set gap_column $shape
        } elseif {$x0 > $keep_left && $x1 < [$core xMax]} {
            set east_column $shape
        }
    }
    foreach {label column} [list west $west_column channel $channel_column gap $gap_column east $east_column] {
        if {$column eq {}} {
            utl::error FLW 932 "Top grid: no $label column found on $net_name"
        }
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach {side ring column} [list \
            north $north_ring $west_column north $north_ring $channel_column north $north_ring $east_column \
            south $south_ring $west_column south $south_ring $channel_column south $south_ring $gap_column] {
        set x0 [lindex $column 0]
        set x1 [lindex $column 2]
        set y0 [lindex $ring 1]
        set y1 [lindex $ring 3]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        puts [format "Top grid: %s tap %s at (%.2f, %.2f) um, %.1f x %.1f um" $net_name $side $x $y \
            [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        puts $taps_file [format "%s TopMetal2 %.3f %.3f %.3f %.3f" $net_name $x $y \
            [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    }
}
close $taps_file

# Cut the rows under the wide columns east of the partitions
# A column's vias down to every Metal1 rail close Metal2 to Metal5 across its
# width, so a cell under it has no way out on the vertical layers. Global
# route overflowed on Metal2 under the gap and east columns, where the hub and
# the scheduler had cells.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set halo [expr {int(2.0 * $dbu)}]
set spans {}
foreach shape [supply_shapes [$block findNet VDD] TopMetal1 $min_column] {
    lassign $shape x0 y0 x1 y1
    if {$x0 < $quad_east || $x1 > [$core xMax] || $y1 - $y0 < $x1 - $x0} {
        continue
    }
    # Join the VDD column with its VSS partner and the space between
    foreach other [supply_shapes [$block findNet VSS] TopMetal1 $min_column] {
        lassign $other other_x0 - other_x1
        if {$other_x0 >= $x1 && $other_x0 - $x1 < int(10.0 * $dbu)} {
            set x1 $other_x1
        }
    }
    lappend spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
}
set cut 0
foreach span $spans {
    lassign $span cut_left cut_right
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} {
            continue
        }
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($cut_left - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL \
                $west_sites $site_width
        }
        set east_x [expr {$origin_x + (($cut_right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_end - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL \
                $east_sites $site_width
        }
        incr cut
    }
    puts [format "Top grid: rows cut under the column from x = %.2f to %.2f um" \
        [expr {$cut_left / double($dbu)}] [expr {$cut_right / double($dbu)}]]
}
puts "Top grid: $cut rows cut under the wide columns"
