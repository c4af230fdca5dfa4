# Top floorplan rules

# Run as: CHECK_DB=FILE.odb openroad -exit -no_init -no_splash check_top_floorplan.tcl
#     or: CHECK_DEF=FILE.def CHECK_LEFS="A.lef B.lef" openroad -exit -no_init -no_splash check_top_floorplan.tcl
# Exits with status 1 on any violation.
if {[info exists ::env(CHECK_DB)]} {
    puts "Top floorplan check: reading $::env(CHECK_DB)"
    read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    puts "Top floorplan check: reading $::env(CHECK_DEF)"
    read_def $::env(CHECK_DEF)
} else {
    puts "Top floorplan check: FAIL, set CHECK_DB or CHECK_DEF"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
    upvar dbu dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

proc fail {message} {
    upvar failures failures
    incr failures
    puts "  FAIL $message"
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Find the keep-out: the hard placement blockage at the south-east corner
# It must be a square of at least 99% of the side of a twelfth of the die.
set side [expr {sqrt(double([$die dx]) * [$die dy] / 12.0)}]
set keep_left [expr {int([$die xMax] - $side)}]
set keep_top [expr {int([$die yMin] + $side)}]
set keep_right [$die xMax]
set keep_bottom [$die yMin]
set found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
        set keep_left [$box xMin]
        set keep_top [$box yMax]
        set found 1
    }
}
if {!$found} {
    fail "no hard placement blockage at the south-east corner, so a twelfth of the die is assumed"
}
set width [expr {$keep_right - $keep_left}]
set height [expr {$keep_top - $keep_bottom}]
if {$width < 0.99 * $side || $height < 0.99 * $side || abs($width - $height) > 0.01 * $side} {
    fail "keep-out of [um $width] x [um $height] um is not a square of [um $side] um"
}
puts "Top floorplan check: keep-out ([um $keep_left], [um $keep_bottom]) to ([um $keep_right], [um $keep_top]) um"

# Check that nothing is placed in the keep-out
puts "Top floorplan check: keep-out placement"
set placed_inside 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    if {[overlaps [$inst getBBox] $keep_left $keep_bottom $keep_right $keep_top]} {
        incr placed_inside
        if {$placed_inside <= 10} {
            fail "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
        }
    }
}
if {$placed_inside > 10} {
    fail "[expr {$placed_inside - 10}] more instances lie in the keep-out"
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_left $keep_bottom $keep_right $keep_top]} {
        fail "row [$row getName] runs into the keep-out"
    }
}

# Check that no wire or via below TopMetal2 touches the keep-out
puts "Top floorplan check: keep-out wiring below TopMetal2"
set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}
proc box_layers {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        set layers {}
        foreach via_box [$via getBoxes] {
            lappend layers [[$via_box getTechLayer] getName]
        }
        return $layers
    }
    return [[$box getTechLayer] getName]
}
set wired_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $keep_left $keep_bottom $keep_right $keep_top]} {
                continue
            }
            set layers [box_layers $box]
            foreach layer $layers {
                if {$layer in $low_layers} {
                    incr wired_inside
                    if {$wired_inside <= 10} {
                        fail "[$net getName] has a $layer shape at ([um [$box xMin]], [um [$box yMin]]) in the keep-out"
                    }
                    break
                }
            }
        }
    }
    # Walk the routed segments and vias, a segment at a time
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != 12} {
            set layer [$decoder getLayer]
            set point [$decoder getPoint]
            if {$op in {0 1 2 3}} {
                set last {}
                continue
            }
            if {$op ni {4 5 6 7} || $layer eq "NULL" || [$layer getName] ni $low_layers} {
                continue
            }
            lassign $point x y
            if {$last eq {}} {
                set last $point
            }
            lassign $last last_x last_y
            set x0 [expr {min($x, $last_x)}]
            set x1 [expr {max($x, $last_x)}]
            set y0 [expr {min($y, $last_y)}]
            set y1 [expr {max($y, $last_y)}]
            if {$x1 >= $keep_left && $x0 <= $keep_right && $y1 >= $keep_bottom && $y0 <= $keep_top} {
                incr wired_inside
                if {$wired_inside <= 10} {
                    fail "[$net getName] is routed on [$layer getName] at ([um $x], [um $y]) in the keep-out"
                }
            }
            set last $point
        }
    }
}
if {$wired_inside > 10} {
    fail "[expr {$wired_inside - 10}] more shapes lie in the keep-out"
}

# Check that the router is kept out too
puts "Top floorplan check: keep-out obstructions"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name &&
            [$box xMin] <= $keep_left && [$box yMin] <= $keep_bottom &&
            [$box xMax] >= $keep_right && [$box yMax] >= $keep_top} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no routing obstruction on $layer_name covers the keep-out"
    }
}

# Check the partitions' places and orientations
# u_quad0 north-west R0, u_quad1 north-middle MY, u_quad2 south-west MX and
# u_quad3 south-middle R180, so that every pin group faces the band centre.
puts "Top floorplan check: partitions"
set quads [dict create]
foreach name {u_quad0 u_quad1 u_quad2 u_quad3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        fail "partition $name is missing or not placed"
        continue
    }
    dict set quads $name $inst
}
if {[dict size $quads] == 4} {
    foreach {name orient} {u_quad0 R0 u_quad1 MY u_quad2 MX u_quad3 R180} {
        set actual [[dict get $quads $name] getOrient]
        if {$actual ne $orient} {
            fail "$name is $actual, not $orient"
        }
    }
    set box0 [[dict get $quads u_quad0] getBBox]
    set box1 [[dict get $quads u_quad1] getBBox]
    set box2 [[dict get $quads u_quad2] getBBox]
    set box3 [[dict get $quads u_quad3] getBBox]
    if {[$box0 xMax] > [$box1 xMin] || [$box2 xMax] > [$box3 xMin]} {
        fail "the west partitions are not west of the middle ones"
    }
    if {[$box0 yMin] < [$box2 yMax] || [$box1 yMin] < [$box3 yMax]} {
        fail "the north partitions are not north of the south ones"
    }
    foreach {west east} [list $box0 $box1 $box2 $box3] {
        set channel [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
        if {$channel > 40.0 || $channel < 30.0} {
            fail "plain channel of [format %.2f $channel] um, not 30 to 40 um"
        }
    }
    set band [expr {([$box0 yMin] - [$box2 yMax]) / double($dbu)}]
    if {$band < 445.0 || $band > 495.0} {
        fail "band of [format %.2f $band] um, not about 470 um"
    }
    puts "Top floorplan check: band [format %.2f $band] um"
    set gap [expr {($keep_left - [$box3 xMax]) / double($dbu)}]
    if {$gap < 70.0} {
        fail "only [format %.2f $gap] um between u_quad3 and the keep-out"
    }

    # Check that the top has no TopMetal1 over a partition
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                foreach quad_box [list $box0 $box1 $box2 $box3] {
                    if {[overlaps $box [$quad_box xMin] [$quad_box yMin] [$quad_box xMax] [$quad_box yMax]]} {
                        fail "[$net getName] TopMetal1 at ([um [$box xMin]], [um [$box yMin]]) lies over a partition"
                    }
                }
            }
        }
    }
}

# Check the pin sides
puts "Top floorplan check: pin sides"
proc pin_side {bterm} {
    upvar die die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                lappend sides left
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides right
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend sides top
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend sides bottom
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}
set east_limit [expr {[dict size $quads] == 4 ? [[dict get $quads u_quad3] getBBox] : {}}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $bterm]
    if {$side eq {}} {
        fail "pin $name is not placed"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match smp* $name]} {
        set want left
        if {[dict size $quads] == 4 && ($y < [$box2 yMax] - 100 * $dbu || $y > [$box0 yMin] + 100 * $dbu)} {
            fail "pin $name at y = [um $y] is not beside the band"
        }
    } elseif {[string match msg_* $name]} {
        set want right
        if {$y <= $keep_top} {
            fail "pin $name at y = [um $y] is not above the keep-out"
        }
    } elseif {$name eq "clk" || [string match tclk_* $name]} {
        set want top
        if {[dict size $quads] == 4 && ($x < [$box0 xMax] || $x > [$box1 xMin])} {
            fail "pin $name at x = [um $x] is not at the channel between u_quad0 and u_quad1"
        }
    } else {
        set want top
        if {[dict size $quads] == 4 && $x < [$box3 xMax]} {
            fail "pin $name at x = [um $x] is not over the east region"
        }
    }
    if {$side ne $want} {
        fail "pin $name is on the $side edge, not the $want edge"
    }
}

# Check six TopMetal2 taps a rail, three on each of the north and south ring sides
puts "Top floorplan check: supply taps"
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "$net_name has no taps"
        continue
    }
    set north 0
    set south 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                fail "$net_name tap at ([um [$box xMin]], [um [$box yMin]]) is not on TopMetal2"
            } elseif {[$box yMin] > [$die yMax] - 80 * $dbu} {
                incr north
            } elseif {[$box yMax] < [$die yMin] + 80 * $dbu} {
                incr south
            } else {
                fail "$net_name tap at ([um [$box xMin]], [um [$box yMin]]) is on neither ring side"
            }
        }
    }
    if {$north != 3 || $south != 3} {
        fail "$net_name has $north north and $south south taps, not 3 and 3"
    }
}

if {$failures > 0} {
    puts "Top floorplan check: FAIL ($failures)"
    exit 1
}
puts "Top floorplan check: PASS"
