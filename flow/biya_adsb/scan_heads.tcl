# Top scan segment heads

# Each partition's lockup latch opens 4 ns before tclk_top's edge in shift, so
# the first flop of a top segment must stand near the partition's scan_out pin.
# The stitch after global placement starts a segment at its end nearer the pin,
# but the segment's stripe can lie a millimetre away. Here the placed flop
# nearest each pin trades places with the segment's head. Tails stay, since the
# ports read their nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_master sg13g2_sdfrbpq_1

# Return the scan flops' SCD pins that a net reaches, through buffers
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::scan_master && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Return the single scan successor of a flop or of a partition pin
proc scan_next {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} {
        utl::error FLW 970 "Scan heads: [[$iterm getInst] getName] feeds [llength $sinks] scan inputs"
    }
    if {[llength $sinks] == 0} {
        return {}
    }
    return [[lindex $sinks 0] getInst]
}

proc pin_distance {inst box} {
    lassign [$inst getLocation] x y
    expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

# Trace the 32 segments from the partition pins
set chains {}
set position [dict create]
for {set chain 0} {$chain < 32} {incr chain} {
    set quad [$block findInst "u_quad[expr {$chain / 8}]"]
    set pin [$quad findITerm "scan_out\[[expr {$chain % 8}]\]"]
    set members {}
    set flop [scan_next $pin]
    while {$flop ne {}} {
        dict set position [$flop getName] [list $chain [llength $members]]
        lappend members $flop
        set flop [scan_next [$flop findITerm Q]]
    }
    if {[llength $members] < 3} {
        utl::error FLW 971 "Scan heads: segment $chain has [llength $members] flops"
    }
    lappend chains [list $pin $members]
}

# Swap each head with the free flop nearest its pin
# A candidate is no segment's head or tail, and not the head's own successor.
set moved 0
set before 0
set after 0
for {set chain 0} {$chain < 32} {incr chain} {
    lassign [lindex $chains $chain] pin members
    set box [$pin getBBox]
    set head [lindex $members 0]
    set best {}
    set best_distance [pin_distance $head $box]
    incr before $best_distance
    dict for {name place} $position {
        lassign $place other index
        set other_members [lindex $chains $other 1]
        if {$index == 0 || $index == [llength $other_members] - 1} {
            continue
        }
        if {$other == $chain && $index == 1} {
            continue
        }
        set flop [lindex $other_members $index]
        set distance [pin_distance $flop $box]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    incr after $best_distance
    if {$best eq {}} {
        continue
    }

    # Reconnect the four scan inputs around the two flops
    lassign [dict get $position [$best getName]] other index
    set other_members [lindex $chains $other 1]
    set head_next [lindex $members 1]
    set best_next [lindex $other_members [expr {$index + 1}]]
    set best_source [[$best findITerm SCD] getNet]
    set links [list \
        [$best findITerm SCD] [$pin getNet] \
        [$head findITerm SCD] $best_source \
        [$head_next findITerm SCD] [[$best findITerm Q] getNet] \
        [$best_next findITerm SCD] [[$head findITerm Q] getNet]]
    foreach {iterm net} $links {
        $iterm disconnect
    }
    foreach {iterm net} $links {
        $iterm connect $net
    }

    # Record the new order
    set members [lreplace $members 0 0 $best]
    lset chains $chain 1 $members
    set other_members [lindex $chains $other 1]
    lset chains $other 1 [lreplace $other_members $index $index $head]
    dict set position [$best getName] [list $chain 0]
    dict set position [$head getName] [list $other $index]
    incr moved
}

# Remove buffers left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {!([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
}
puts [format "Scan heads: %d of 32 heads swapped, %d unloaded buffers removed, pin to head %.0f um in all (was %.0f um)" \
    $moved $removed [expr {double($after) / $dbu}] [expr {double($before) / $dbu}]]

# Write the segments as they now run
set report [open [file join $::env(RESULTS_DIR) scan_chains_top.txt] w]
for {set chain 0} {$chain < 32} {incr chain} {
    lassign [lindex $chains $chain] pin members
    puts $report "chain $chain [[$pin getInst] getName]/[[$pin getMTerm] getName] head [[lindex $members 0] getName] length [llength $members] head_distance_um [format %.1f [expr {double([pin_distance [lindex $members 0] [$pin getBBox]]) / $dbu}]]"
}
close $report
