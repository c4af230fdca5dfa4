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
# guides do: along the driver's row of routing cells to the load's column,
# then along that column to the load, three routing cells wide, on Metal2 to
# Metal5, with one routing cell on Metal1 around each pin.
proc corridor_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set step [gcell_step]
    lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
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
        # Along the driver's row, then along the load's column, in cells
        set segments [list \
            [list [expr {min($gdx, $glx)}] $gdy [expr {max($gdx, $glx)}] $gdy] \
            [list $glx [expr {min($gdy, $gly)}] $glx [expr {max($gdy, $gly)}]]]
        foreach segment $segments {
            lassign $segment cx0 cy0 cx1 cy1
            set x0 [expr {max(0, ($cx0 - 1) * $step)}]
            set y0 [expr {max(0, ($cy0 - 1) * $step)}]
            set x1 [expr {min($die_x, ($cx1 + 2) * $step)}]
            set y1 [expr {min($die_y, ($cy1 + 2) * $step)}]
            foreach layer $layers {
                set rect [odb::Rect]
                $rect init $x0 $y0 $x1 $y1
                odb::dbGuide_create $net $layer $layer $rect 0
            }
        }
    }
    pin_guides $net [concat [list $driver] $loads]
    return 1
}
