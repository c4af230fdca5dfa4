# Top repair after the tree

# Read the SDC with the tree built, which adds the test clocks
# The shift clocks wait for the test clock lines.
set ::clock_tree_built 1
set ::defer_shift_clocks 1
read_sdc $::env(LEVEL_SDC)
set ::level_sdc_read 1

# Scale the wire estimates to sign-off's corners
# At the seventh run's tree the placement estimate read -0.24 ns, and the
# routed top -2.18 ns at sign-off's slow corner, which takes 12% more wire
# capacitance than the extraction rules. Nets over 1 mm came out 45% over
# their estimate there, and nets under 100 um 12%.
source [file join [file dirname [info script]] .. common rc_corners.tcl]
scale_estimate_rc

# Split the clock nets over the fanout limit before routing
# The routed ECO's split of these nets, with their wires already in place,
# left its incremental global route resolving congestion for over an hour.
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_clock_fanout.tcl]

# Buffer the registers that lie far from their clock driver
source [file join [file dirname [info script]] .. common clock_long_leaves.tcl]

# Give the test clocks their lines, delay the partitions' clock pins to the
# top's registers, then repair
source [file join [file dirname [info script]] test_clocks.tcl]
add_shift_clocks
source [file join [file dirname [info script]] quad_clock_delay.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]

# Find chains of single-load repair buffers
# Setup repair splits a side load off a critical net behind one more buffer each
# time it returns to that net, and the side load's branch can end up behind
# dozens of them. On the fifth run 35 such buffers (4.4 ns) stood ahead of one
# product bit of the combiner, whose own logic had 3 ns to spare. Runs of four or
# more are taken out and the paths repaired again.
proc rebuffer_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set input_net [[lindex [rebuffer_pins $inst INPUT] 0] getNet]
        set driver [rebuffer_driver $input_net]
        if {$driver ne {} && [string match *rebuffer* [$driver getName]] \
                && [llength [rebuffer_sinks [[lindex [rebuffer_pins $driver OUTPUT] 0] getNet]]] == 1} {
            continue
        }
        set chain [list $inst]
        set current $inst
        while {1} {
            set sinks [rebuffer_sinks [[lindex [rebuffer_pins $current OUTPUT] 0] getNet]]
            if {[llength $sinks] != 1} {
                break
            }
            set next [[lindex $sinks 0] getInst]
            if {![string match *rebuffer* [$next getName]]} {
                break
            }
            lappend chain $next
            set current $next
        }
        if {[llength $chain] >= 4} {
            lappend chains $chain
        }
    }
    return $chains
}

proc rebuffer_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc rebuffer_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc rebuffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Remove the chains and repair again
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
    set names {}
    set chains [rebuffer_chains $block]
    foreach chain $chains {
        puts "Rebuffer chain: [llength $chain] buffers from [[lindex $chain 0] getName]"
        foreach inst $chain {
            lappend names [$inst getName]
        }
    }
    puts "Rebuffer chains, round $round: [llength $chains] chains, [llength $names] buffers"
    if {[llength $names] == 0} {
        break
    }

    # An empty or unmatched list would strip every buffer, the clock tree too.
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        utl::error FLW 950 "Rebuffer chains: [llength $cells] of [llength $names] buffers found"
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
    report_worst_slack -max

    # Repair again, in the last round by sizing and pin swaps alone
    # Each repair that may buffer strung new chains, with or without the split
    # move. On the seventh run's tree the second round's repair ended at -0.24
    # ns by its own estimate, and the placement estimate read -1.06 ns after
    # legalization, behind 291 new chained buffers. Sizing and swaps alone,
    # from the same removal, kept -0.24 ns.
    if {$round < 2} {
        repair_timing_helper
    } else {
        repair_timing_helper -skip_buffering
    }
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}

# Repair slew and capacitance behind the delay cells
# Setup and hold repair check neither, and a delay cell is the weakest driver
# in the library. On the eighth run hold repair put one halfway along a 2.2 mm
# scan_in wire, where it drove 1.7 pF with 10.6 ns of slew. Any hold that the
# new buffers take away is repaired again.
# No wire length limit is given. The resizer spaces such repeaters along a
# straight line, and the legalizer moves those over a partition to the channel
# or the east region, so that a trial with a 600 um limit strung nets back and
# forth across the partitions and global routing overflowed there.
# Estimates of nets over 1 mm came out up to 45% short of their routes, so
# repair keeps the margins that the flow's own repairs take.
set design_margins {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend design_margins $option $::env($variable)
    }
}
repair_design {*}$design_margins
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
