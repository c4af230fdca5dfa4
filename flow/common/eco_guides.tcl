# Guides for the routed ECO's nets, which eco.tcl and eco_route.tcl share

# Guides from the pins' box
# A net gets, on every routing layer from Metal2 to Metal5, one guide over the
# box of its pins widened by two routing cells, and on Metal1 one guide of a
# routing cell around each pin. The detailed router routes within them and
# clears the congestion it meets. On the thirteenth top run, 98 boxed nets
# among 1,303 left the route at 167 shorts after 11 iterations, all but 8 on
# Metal4, Metal5 and TopMetal1; with TopMetal1 in the box and three cells of
# margin it was at 313 after 8 (126 on TopMetal1), so the box stays as it is.
# Each pin's place, with 1 for a driver (an output, or an input port)
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y [expr {[$bterm getIoType] eq "INPUT"}]]
        }
    }
    return $points
}
# One routing cell on Metal1 around each pin
proc pin_guides {net points} {
    set step [gcell_step]
    set pin_layer [[ord::get_db_tech] findLayer Metal1]
    foreach point $points {
        lassign $point x y
        set rect [odb::Rect]
        $rect init [expr {($x / $step) * $step}] [expr {($y / $step) * $step}] \
            [expr {($x / $step + 1) * $step}] [expr {($y / $step + 1) * $step}]
        odb::dbGuide_create $net $pin_layer $pin_layer $rect 0
    }
}
proc gcell_step {} {
    set grid [[ord::get_db_block] getGCellGrid]
    return [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
}
proc box_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set step [gcell_step]
    lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
    set points [pin_points $net]
    if {[llength $points] < 2} {
        return 0
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [expr {max(0, ([tcl::mathfunc::min {*}$xs] / $step - 2) * $step)}]
    set y0 [expr {max(0, ([tcl::mathfunc::min {*}$ys] / $step - 2) * $step)}]
    set x1 [expr {min($die_x, ([tcl::mathfunc::max {*}$xs] / $step + 3) * $step)}]
    set y1 [expr {min($die_y, ([tcl::mathfunc::max {*}$ys] / $step + 3) * $step)}]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $layer $rect 0
    }
    pin_guides $net $points
    return 1
}

# Reach of a net's guides beyond its pins' box, in routing cells
proc guide_reach {net} {
    set points [pin_points $net]
    set guides [$net getGuides]
    if {[llength $points] < 2 || [llength $guides] == 0} {
        return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set reach 0
    foreach guide $guides {
        set box [$guide getBox]
        set reach [expr {max($reach,
            [tcl::mathfunc::min {*}$xs] - [$box xMin],
            [$box xMax] - [tcl::mathfunc::max {*}$xs],
            [tcl::mathfunc::min {*}$ys] - [$box yMin],
            [$box yMax] - [tcl::mathfunc::max {*}$ys])}]
    }
    return [expr {$reach / [gcell_step]}]
}

# Corridor guides
# A box guide over a detoured net's pins, one rectangle a layer up to 1.6 mm
# wide, stopped the detailed router in its first guide-tile iteration on the
# thirteenth top run (vector<bool>::_M_fill_insert, memory from 4 to 11 GB),
# and 32 such nets left it at 56 shorts after five iterations. A corridor
# instead runs from the net's driver to each load as the global router's
# guides do, three routing cells wide on Metal2 to Metal5, with one routing
# cell on Metal1 around each pin. Of the two L shapes (the driver's row first,
# or the driver's column first) it takes the one that covers less of the
# partitions and SRAMs: with the row always first, two nets' corridors crossed
# partition 1 and left shorts to its obstructions and to the supply.
proc corridor_rect {segment} {
    set block [ord::get_db_block]
    set step [gcell_step]
    lassign $segment cx0 cy0 cx1 cy1
    return [list [expr {max(0, ($cx0 - 1) * $step)}] [expr {max(0, ($cy0 - 1) * $step)}] \
        [expr {min([[$block getDieArea] xMax], ($cx1 + 2) * $step)}] \
        [expr {min([[$block getDieArea] yMax], ($cy1 + 2) * $step)}]]
}
proc macro_cover {rects} {
    if {![info exists ::eco_macro_boxes]} {
        set ::eco_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set cover 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach box $::eco_macro_boxes {
            lassign $box bx0 by0 bx1 by1
            set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set h [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$w > 0 && $h > 0} {
                set cover [expr {$cover + double($w) * $h}]
            }
        }
    }
    return $cover
}
proc corridor_guides {net} {
    set tech [ord::get_db_tech]
    set step [gcell_step]
    set driver {}
    set loads {}
    foreach point [pin_points $net] {
        lassign $point x y drives
        if {$drives && $driver eq {}} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {$driver eq {} || [llength $loads] == 0} {
        return 0
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
    lassign $driver dx dy
    set gdx [expr {$dx / $step}]
    set gdy [expr {$dy / $step}]
    foreach load $loads {
        lassign $load lx ly
        set glx [expr {$lx / $step}]
        set gly [expr {$ly / $step}]
        set x0 [expr {min($gdx, $glx)}]
        set x1 [expr {max($gdx, $glx)}]
        set y0 [expr {min($gdy, $gly)}]
        set y1 [expr {max($gdy, $gly)}]
        # The driver's row, then the load's column; or the driver's column,
        # then the load's row (in routing cells)
        set row_first [list [corridor_rect [list $x0 $gdy $x1 $gdy]] [corridor_rect [list $glx $y0 $glx $y1]]]
        set column_first [list [corridor_rect [list $gdx $y0 $gdx $y1]] [corridor_rect [list $x0 $gly $x1 $gly]]]
        set rects [expr {[macro_cover $column_first] < [macro_cover $row_first] ? $column_first : $row_first}]
        foreach rect_corners $rects {
            foreach layer $layers {
                set rect [odb::Rect]
                $rect init {*}$rect_corners
                odb::dbGuide_create $net $layer $layer $rect 0
            }
        }
    }
    pin_guides $net [concat [list $driver] $loads]
    return 1
}
