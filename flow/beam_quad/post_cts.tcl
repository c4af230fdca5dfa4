# Partition clock tree finish

# Hang each SRAM clock pin on the nearest register leaf
# A leaf net of the register tree takes the pin if it has fewer than 8 loads,
# the Liberty fanout limit. The SRAM is then clocked with the registers beside
# it, which launch its address and data.
if {![info exists ::sram_clock_pins]} {
    error "SRAM clocks: no pins were taken off before the tree (pre_cts.tcl)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
