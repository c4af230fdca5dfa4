# Partition clock tree finish

# Split clock nets over the fanout limit
# At 200 um between buffers, a gated tree whose registers lie close together
# gets no buffer at its branch points, and its root drives every leaf buffer
# (32 under the gate of u_magnitude.history_clk on run H's placement). The
# Liberty limit of 8 binds clock nets too, and timing repair leaves them alone.
# The loads are halved across their longer side until each part has 8 at most,
# and each part gets a buffer of the driver's size at its centre.
proc halve_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [halve_loads [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set parts [halve_loads $loads 8]
    if {[llength $parts] > 8} {
        error "Clock fanout: [$net getName] has [llength $loads] loads, more than one level of buffers can take"
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach part $parts {
        set scale [expr {1.0 / [llength $part] / $dbu}]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] * $scale}] \
            [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] * $scale}]]
        insert_buffer -net [$net getName] -load_pins [lmap load $part {get_pins [lindex $load 2]}] \
            -buffer_cell $master -location $centre \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
        incr split_buffers
    }
    puts "Clock fanout: [$net getName] ([[$driver getInst] getName]) had [llength $loads] loads, now [llength $parts] buffers"
}
puts "Clock fanout: $split_buffers buffers added"

# Buffer the registers that lie far from their clock driver
# This comes ahead of the SRAM pins' moves below, since insert_buffer stops
# with EST-0104 once a net has been changed through odb.
source [file join [file dirname [file normalize [info script]]] .. common clock_long_leaves.tcl]

# Hang each SRAM clock pin on the nearest register leaf
# A leaf net of the register tree takes the pin if it has fewer than 8 loads,
# the Liberty fanout limit. The SRAM is then clocked with the registers beside
# it, which launch its address and data.
if {![info exists ::sram_clock_pins]} {
    error "SRAM clocks: no pins were taken off before the tree (pre_cts.tcl)"
}
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} {
        lappend leaves $net
    }
}
foreach pin $::sram_clock_pins {
    lassign $pin inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    set nearest_distance 0
    foreach net $leaves {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq {}} {
        error "SRAM clocks: no register leaf with a free load for $inst_name/$term_name"
    }
    $iterm connect $nearest
    puts [format "SRAM clocks: %s/%s on %s, %.0f um from its driver" $inst_name $term_name \
        [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}

# Read the SDC again and repair
source [file join [file dirname [file normalize [info script]]] .. common post_cts.tcl]
