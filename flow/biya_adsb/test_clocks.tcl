# Test clock lines

# In capture and shift, tclk_top drives the clk and hclk trees through their
# multiplexers, and each tclk_q drives its partition's clock pin through the
# multiplexer beside it. The tree builder balances the functional clocks only,
# and left each test clock on one unbuffered net from its port (3 mm for
# tclk_top, with 5.1 ns of slew on the seventh run). Each multiplexer's test
# input gets a line of its own instead: repeaters down the channel and along
# the band, then delay buffers beside the multiplexer. The delays are chosen so
# that every partition's test clock reaches its multiplexer as far after
# tclk_top reaches the clk multiplexer as clk does in functional mode, and so
# that tclk_top reaches the hclk registers when it reaches the clk registers.
# The lines are measured at the slow corner on placement parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set repeater_step [expr {int(300.0 * $dbu)}]

# Find the multiplexers and the floorplan's band and channel
proc mux_inst {name} {
    set inst [[ord::get_db_block] findInst $name.u_cell]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "Test clocks: no clock multiplexer $name.u_cell"
    }
    return $inst
}
set lines [dict create \
    top  [mux_inst u_clkmux_top] \
    hclk [mux_inst u_clkmux_hclk] \
    q0   [mux_inst u_clkmux_q0] \
    q1   [mux_inst u_clkmux_q1] \
    q2   [mux_inst u_clkmux_q2] \
    q3   [mux_inst u_clkmux_q3]]

set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set west_edge [$core xMin]
set east_edge [$core xMax]
set quad_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_quad"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle_y} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
    if {[$box xMin] == [$core xMin]} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set quad_east [expr {max($quad_east, [$box xMax])}]
}
set band_y [expr {($band_bottom + $band_top) / 2}]
set channel_x [expr {($west_edge + $east_edge) / 2}]
puts [format "Test clocks: band at y = %.1f um, channel at x = %.1f um" \
    [expr {double($band_y) / $dbu}] [expr {double($channel_x) / $dbu}]]

# Route of a line: down the channel to the band, along it, and up or down to
# the multiplexer, by the east region for one east of the partitions
proc line_route {source target} {
    upvar band_y band_y channel_x channel_x quad_east quad_east dbu dbu
    lassign $source source_x source_y
    lassign $target target_x target_y
    set points [list $source [list $channel_x $source_y] [list $channel_x $band_y]]
    if {$target_x > $quad_east} {
        set east_x [expr {$quad_east + int(20.0 * $dbu)}]
        lappend points [list $east_x $band_y] [list $east_x $target_y]
    } else {
        lappend points [list $target_x $band_y]
    }
    lappend points $target
    return $points
}

# Points every step along a route, the first beside the source
proc route_points {points step} {
    set placed {}
    set carried $step
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set position [expr {$step - $carried}]
        while {$position <= $length} {
            set fraction [expr {double($position) / $length}]
            lappend placed [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
            set position [expr {$position + $step}]
        }
        set carried [expr {$length - ($position - $step)}]
    }
    return $placed
}

proc new_buffer {master name net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

# Put a line's input buffer beside its port
# Left where placement put it, beside the partition that it fed, the buffer of
# tclk_q0 and tclk_q2 stood 1.3 mm from the ports in the north edge's middle,
# and global route took those port nets round by the die's west edge (3.1 ns
# of slew at the buffer's input on the fourteenth run). The line then starts
# at the port.
# Placement's design repair can put buffers between the port and the line's
# driver. On the nineteenth run one such buffer beside tclk_top's port fed the
# driver 2.46 mm east, so the lines of tclk_top and hclk ran east and back,
# and capture's hold repair added about 1,000 buffers against the late
# tclk_top. Every buffer between the port and the driver moves beside the port
# with it.
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $inputs] != 1} {
        return {}
    }
    return [lindex $inputs 0]
}

proc place_at_port {driver} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Walk back to the port through single-input cells
    set chain [list $driver]
    set bterm {}
    while {[llength $chain] <= 4} {
        set input [single_input [lindex $chain end]]
        if {$input eq {}} {
            return 0
        }
        set net [$input getNet]
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1} {
            set bterm [lindex $bterms 0]
            break
        }
        set source {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq {} || [llength [$net getITerms]] != 2} {
            return 0
        }
        lappend chain $source
    }
    if {$bterm eq {}} {
        return 0
    }

    # Place the chain beside the port
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    foreach inst $chain {
        set master [$inst getMaster]
        set inset [expr {int(5.0 * $dbu)}]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - [$master getWidth] - $inset)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - [$master getHeight] - $inset)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        puts [format "Test clocks: %s moved beside port %s at (%.1f, %.1f) um" [$inst getName] \
            [$bterm getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return 1
}

# Build the repeaters of each line
set line_ends [dict create]
dict for {label mux} $lines {
    set test_pin [$mux findITerm A1]
    set source_net [$test_pin getNet]
    set driver {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {}} {
        utl::error FLW 961 "Test clocks: no driver on [$source_net getName]"
    }
    place_at_port $driver
    $test_pin disconnect
    set net $source_net
    set count 0
    foreach location [route_points [line_route [$driver getLocation] [$mux getLocation]] $repeater_step] {
        set net [new_buffer $repeater_master tclk_line_${label}_$count $net $location]
        incr count
    }
    $test_pin connect $net
    dict set line_ends $label $net
    puts "Test clocks: line $label from [$driver getName], $count repeaters"
}

# Measure the lines against the functional tree
proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
        utl::error FLW 962 "Test clocks: no arrival at $pin_name"
    }
    return $time
}

proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 963 "Test clocks: no registers on $clock"
    }
    return [expr {$sum / $count}]
}

proc line_errors {} {
    set clk_tree [expr {[register_mean clk] - [arrival u_clkmux_top.u_cell/X]}]
    set hclk_tree [expr {[register_mean hclk] - [arrival u_clkmux_hclk.u_cell/X]}]
    set top [arrival u_clkmux_top.u_cell/A1]
    set clk_top [arrival u_clkmux_top.u_cell/A0]
    set errors [dict create top 0.0]
    dict set errors hclk [expr {[arrival u_clkmux_hclk.u_cell/A1] - ($top + $clk_tree - $hclk_tree)}]
    foreach quad {q0 q1 q2 q3} {
        set clk_quad [arrival u_clkmux_$quad.u_cell/A0]
        dict set errors $quad [expr {[arrival u_clkmux_$quad.u_cell/A1] - ($top + $clk_quad - $clk_top)}]
    }
    puts [format "Test clocks: clk tree %.3f ns and hclk tree %.3f ns below their multiplexers" $clk_tree $hclk_tree]
    return $errors
}

# Add delay buffers until every line is within one buffer of its target
# They stand in a column from 20 um beside the multiplexer towards the band's
# centre. Placed on the multiplexer, 14 of them overflowed global routing on
# the partition's pin edge.
# A negative error is a line that arrives early. The earliest line sets how
# much the others may lag, so the top line takes delay too when another is
# already later than its target.
set delays [dict create]
dict for {label mux} $lines {
    dict set delays $label {}
}
# A delay buffer is taken as 0.13 ns, a little over what one adds, so that
# each round stops short of its target.
set stage_delay 0.13
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set errors [line_errors]
    set latest [tcl::mathfunc::max {*}[dict values $errors]]
    set changed 0
    dict for {label error} $errors {
        set lag [expr {$error - $latest}]
        puts [format "Test clocks: round %d, line %s %+.3f ns with %d delay buffers" \
            $round $label $lag [llength [dict get $delays $label]]]
        set add [expr {int(floor(-$lag / $stage_delay))}]
        if {$add <= 0} continue
        set mux [dict get $lines $label]
        set test_pin [$mux findITerm A1]
        set net [$test_pin getNet]
        $test_pin disconnect
        set first [llength [dict get $delays $label]]
        lassign [$mux getLocation] mux_x mux_y
        set toward [expr {$band_y > $mux_y ? 1 : -1}]
        for {set index $first} {$index < $first + $add} {incr index} {
            set name tclk_delay_${label}_$index
            set location [list $mux_x [expr {$mux_y + $toward * int((20.0 + 6.0 * $index) * $dbu)}]]
            set net [new_buffer $delay_master $name $net $location]
            dict lappend delays $label $name
        }
        $test_pin connect $net
        set changed 1
    }
    if {!$changed} break
    detailed_placement
}
estimate_parasitics -placement
dict for {label error} [line_errors] {
    puts [format "Test clocks: line %s ends %+.3f ns from its target, %d delay buffers" \
        $label $error [llength [dict get $delays $label]]]
}
