# Timing and electrical ECO on the routed database

# ORFS runs this after detailed routing, in two rounds. The first starts from
# the router's database, which flow.mk keeps as 5_2_route_pre_eco.odb, and the
# second from the first's result. ECO_INPUT and ECO_OUTPUT name the databases.
# The last round writes 5_2_route.odb, so that fill, the final report and the
# GDS follow as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] rc_corners.tcl]
set results $::env(RESULTS_DIR)
set input $::env(ECO_INPUT)

# Start from an empty SDC and read the level's SDC once with the tree built
# The routed stages' SDC holds input delays with reference pins, and
# replacing one of them crashed OpenSTA in its next timing update (ORD-2018 in
# enqueueRefPinInputDelays), on the eighth run of the top.
set start_sdc [open $::env(RESULTS_DIR)/eco_start.sdc w]
puts $start_sdc "# Empty: the ECO reads the level's SDC after the design"
close $start_sdc
load_design $input.odb eco_start.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Annotate the routed wires and report (report_annotated, in rc_corners.tcl)
# extract.tcl has extracted the input database in a session of its own.

# Note every cell's place and master, and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Move registers off the clock trunk
# The tree builder left a few registers on a trunk net between its level
# buffers, hundreds of micrometres from the driver, and one of them saw 252 ps
# of clock slew at the typical corner against 150 ps. Each moves to the nearest
# leaf net of its clock with a free load.
# With ECO_GUIDES set to box, the touched nets get guides from their pins'
# box below, and the global router takes no part.
set box_guides [expr {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) eq "box"}]
if {!$box_guides} {
    global_route -start_incremental
}
set ::eco_nets [dict create]
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set leaf_nets [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock]} {
        dict lappend leaf_nets $clock $net
    }
}
# Name a trunk net's clock
# The tree builder names its trunk nets after the clock, and a buffer that it
# adds on a long trunk wire (wire*) drives a net of the next number, whose
# clock is that of the wire buffer's input net. On the eighth run six hub
# registers hung on such a net, with 349 ps of slew at the typical corner.
proc trunk_clock {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set name [$net getName]
        if {[regexp {^clknet_\d+_\d+_\d+_(.+)$} $name -> clock]
                || [regexp {^clknet_\d+_\d+__leaf_(.+)$} $name -> clock]} {
            return $clock
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![string match wire* [$driver getName]]} {
            return {}
        }
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq {} || $input eq "NULL"} {
            return {}
        }
        set net $input
    }
    return {}
}

set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set clock [trunk_clock $net]
    if {$clock eq {} || ![dict exists $leaf_nets $clock]} continue
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set best {}
        set best_distance {}
        foreach leaf [dict get $leaf_nets $clock] {
            if {[llength [clock_loads $leaf]] >= 8} continue
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        dict set ::eco_nets [$net getName] $net
        dict set ::eco_nets [$best getName] $best
        incr moved
    }
}
puts "ECO: $moved registers moved from clock trunks to leaf nets"

# Estimate placement parasitics, then read the routed ones over them
# The nets that repair adds or changes then get wire estimates of their own.
# Without them the resizer judged new nets as bare pins (EST-0027), and the
# buffers it added drove routed wires of up to 0.45 pF. The estimate comes
# after the moves above, since a change after it leaves the estimator's state
# inconsistent (EST-0104), and the moved clock nets are routed again below.
estimate_parasitics -placement
report_annotated before $results/$input.spef

# Run the level's own changes
if {[info exists ::env(ECO_LEVEL_TCL)]} {
    source $::env(ECO_LEVEL_TCL)
}

# Repair slew, capacitance and fanout on the routed parasitics
# A level can leave this to the drivers' strengthening below, since the
# buffers that repair_design puts along a long net can land over a partition.
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin 25 -cap_margin 30 -verbose
}

# Strengthen the drivers that the routed wires still overload
# The resizer judges new and changed nets by placement estimates, and the
# routed wires into the channels came out up to half longer. A first ECO left
# 11 slew and 22 capacitance misses at the slow corner on such nets, and
# buffering every wire over 400 um instead added 990 buffers that global
# routing could not place. Each driver on the routed parasitics' violator list
# becomes an sg13g2_buf_8 if it is a smaller buffer, and gets one beside it
# otherwise.
# The list is taken against 80% of the limits (2.0 ns, 0.24 pF), since a
# changed net is routed longer than its estimate. At 88%, on nominal wires,
# two slew and one capacitance miss were left at sign-off.
# A level can take its list against other limits (ECO_DRIVER_SLEW_NS,
# ECO_DRIVER_CAP_PF).
# With ECO_DRIVER_LIMITS set to liberty, the list is taken against the Liberty
# limits alone, as sign-off checks them. A design-wide limit also holds the
# partitions' input pins and the strongest buffers, whose Liberty limits are
# wider: at 2.5 ns and 0.3 pF the eleventh top run's list held 241 drivers
# where sign-off found 12 pins over.
if {[info exists ::env(ECO_DRIVER_LIMITS)] && $::env(ECO_DRIVER_LIMITS) eq "liberty"} {
    puts "ECO: drivers taken against the Liberty limits"
} else {
    set driver_slew [expr {[info exists ::env(ECO_DRIVER_SLEW_NS)] ? $::env(ECO_DRIVER_SLEW_NS) : 2.0}]
    set driver_cap [expr {[info exists ::env(ECO_DRIVER_CAP_PF)] ? $::env(ECO_DRIVER_CAP_PF) : 0.24}]
    set_max_transition $driver_slew [current_design]
    set_max_capacitance $driver_cap [current_design]
}
set violators $results/eco_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set drivers [dict create]
set report [open $violators]
foreach line [split [read $report] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $net
    }
}
close $report
puts "ECO: [llength [dict keys $drivers]] drivers from the violator list"
set strengthened 0
dict for {driver net} $drivers {
    set inst [get_cells -of_objects [get_pins $driver]]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_buf_* $master] && $master ni {sg13g2_buf_8 sg13g2_buf_16}} {
        replace_cell $inst sg13g2_buf_8
    } elseif {![string match RM_IHPSG13_* $master]} {
        # Put the buffer at the driving pin. A partition's origin can lie a
        # millimetre from its pins, and the first ECO of the eighth top run,
        # which put the buffers at the driver's origin, moved a cell by 1.25 mm
        # in legalization.
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
        if {!$found} {
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_$strengthened -net_name eco_drive_net_$strengthened
    } else {
        continue
    }
    incr strengthened
}
puts "ECO: $strengthened drivers strengthened"

# Repair setup, then hold last
# Hold comes after every other change. A stronger driver that the step above
# put on the write data of ring bank 1 took 0.08 ns of hold from a path whose
# capture clock is 0.53 ns late at the fast corner. Setup repair keeps the
# buffers, because removing one merges its loads onto a routed net, and a
# merged net of 10 loads broke the fanout limit of 8.
set setup_args {}
if {[info exists ::env(ECO_SETUP_SKIP_BUFFERING)] && $::env(ECO_SETUP_SKIP_BUFFERING)} {
    lappend setup_args -skip_buffering
}
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal {*}$setup_args -verbose
# A level can take the setup misses that sizing leaves before hold is repaired
if {[info exists ::env(ECO_LEVEL_SETUP_TCL)]} {
    source $::env(ECO_LEVEL_SETUP_TCL)
}
# A level can ask another hold margin (ECO_HOLD_MARGIN, in ns)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.12}]
repair_timing -hold -hold_margin $hold_margin -verbose
puts "ECO repaired, on estimated parasitics for new wires:"
report_worst_slack -max
report_worst_slack -min

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set movable [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict incr movable [[$inst getMaster] getName]
    }
}
puts "ECO: [llength [dict keys $movable]] masters among the cells left to legalize:"
dict for {master count} $movable {
    puts "  $master $count"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] row_orient.tcl]
orient_to_rows
check_placement -verbose

# Drop the wires of every net whose pins were added, moved or resized
set touched $::eco_nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne
        [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]}]
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# Buffer removal merges nets, and a merged net can keep a wire that no longer
# fits its pins, which stopped the router (DRT-1010) on a port net.
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $pins_before $name]
            || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

source [file join [file dirname [info script]] eco_guides.tcl]

# Route the touched nets globally
# The incremental route runs from before the first change. On the twelfth top
# run it routed the nets of some cells that repair had added or resized from
# pins at the die's origin: 53 nets went around the die (a net whose pins lie
# 430 um apart got guides from x = 43 to 2,952 um) and came out of detailed
# routing at 1.4 to 2 pF, the same with its rounds against congestion bounded,
# left out, or its tracks taken as unlimited. Started after the changes, with
# each touched net's pin taken off and back on, it routed no net at all.
# A level can bound the incremental route (ECO_GRT_ARGS), which otherwise
# repeats its rounds against congestion each time it drops a clock net's
# non-default rule: the eleventh top run's ran 37 minutes unfinished.
set grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : {}}]
if {!$box_guides} {
    global_route -end_incremental {*}$grt_args
    # Guides that leave the pins' box far behind
    # A level can set ECO_DETOUR_CELLS: a touched net whose guides reach more
    # routing cells than that beyond its pins' box gets corridor guides from
    # its driver to each load instead (eco_guides.tcl). The detoured nets of
    # the twelfth top run had guides from their pins to six routing cells from
    # the die's corner.
    if {[info exists ::env(ECO_DETOUR_CELLS)]} {
        set reboxed {}
        dict for {name net} $touched {
            set reach [guide_reach $net]
            if {$reach > $::env(ECO_DETOUR_CELLS) && [corridor_guides $net]} {
                lappend reboxed "$name ($reach cells)"
            }
        }
        puts "ECO: [llength $reboxed] nets with guides over $::env(ECO_DETOUR_CELLS) routing cells beyond their pins' box given corridor guides"
        foreach line $reboxed {
            puts "  $line"
        }
    }
} else {
    set boxed 0
    dict for {name net} $touched {
        incr boxed [box_guides $net]
    }
    puts "ECO: $boxed nets given guides from their pins' box"
}

# Route again
# The database with its guides is kept, so that the route can be taken again
# from here by flow/common/eco_route.tcl without the repair.
orfs_write_db $results/$::env(ECO_OUTPUT)_guided.odb
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
# Antenna repair, the result and its report follow in eco_antennas.tcl, in a
# session of its own, from this database
orfs_write_db $results/$::env(ECO_OUTPUT)_routed.odb
