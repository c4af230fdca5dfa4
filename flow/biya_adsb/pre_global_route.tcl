# Top global routing

# Diodes at the gates that the partitions drive
# The partition's abstract carries no antenna values, so the router cannot see
# the partition's output drivers as diffusion on the nets that leave it. Each
# top-level input pin on such a net gets an sg13g2_antennanp of its own beside
# its cell, so that the top's metal on the net is discharged at the gate that
# it would charge. The partitions' own inputs have their diodes inside the
# partition, next to its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "Top global route: no sg13g2_antennanp in the libraries"
}

set diode_count 0
set quad_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_quad"} continue
    incr quad_count
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach sink [$net getITerms] {
            if {[$sink getIoType] ne "INPUT"} continue
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock]} continue
            lassign [$sink_inst getLocation] x y
            set diode [odb::dbInst_create $block $diode_master "quad_diode_[$sink_inst getId]_[$sink getId]"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            # A diode beside a fenced cell joins its fence, or the legalizer
            # would push it out of the fence
            set group [$sink_inst getGroup]
            if {$group ne "NULL"} {
                $group addInst $diode
            }
            incr diode_count
        }
    }
}
if {$quad_count != 4} {
    error "Top global route: found $quad_count partitions, not 4"
}
puts "Top global route: $diode_count diodes at gates driven by the partitions"

# Legalize the diodes and tie their supplies
detailed_placement
global_connect
check_placement -verbose

# Close Metal4 over the top's SRAMs
source [file join [file dirname [file normalize [info script]]] .. common close_metal4.tcl]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "beam_quad"} {
        lappend srams $inst
    }
}
puts "Top global route: Metal4 closed over [close_metal4_over $srams] SRAMs"

# Keep clock nets on Metal4 and above
# The floorplan stage sets the routing layers in the database, so a database
# placed before this setting would route its clocks on every layer, while the
# tree was built and timed for Metal4.
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)] && $::env(CLOCK_MIN_ROUTING_LAYER) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    puts "Top global route: clock nets on $::env(CLOCK_MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# Give the band's horizontal layers more of their tracks
# With the hub fenced by unit, the lanes' traffic to the pass engine crosses
# the band between x = 1,100 and 1,900 um: 642 to 768 nets on Metal3 against
# 558 usable tracks and up to 948 on Metal5 against 948, and the global route
# of the eleventh run's first placement kept 17,689 overflows after two
# extra rounds. TOP_LAYER_ADJUSTMENTS gives layer and adjustment pairs.
if {[info exists ::env(TOP_LAYER_ADJUSTMENTS)] && $::env(TOP_LAYER_ADJUSTMENTS) ne ""} {
    foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    puts "Top global route: layer adjustments $::env(TOP_LAYER_ADJUSTMENTS)"
}

# Scale the wire estimates to sign-off's corners
# The repair after global routing times the routes with these values.
source [file join [file dirname [file normalize [info script]]] .. common rc_corners.tcl]
scale_estimate_rc

# Turn each cell that legalization leaves in place to its row's orientation
source [file join [file dirname [file normalize [info script]]] .. common row_orient.tcl]

# Legalize the repair's cells incrementally
# The flow legalizes after each repair without arguments. A full pass with the
# stock limit fails on repeaters that the resizer put over a partition, and a
# full pass with the wide limit had not ended after 30 minutes at the tree.
if {[info commands flow_detailed_placement] eq {}} {
    rename detailed_placement flow_detailed_placement
    proc ::detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement {2000 400}
        }
        if {[lsearch -exact $args -incremental] < 0} {
            lappend args -incremental
        }
        flow_detailed_placement {*}$args
        orient_to_rows
    }
}

# Repair timing by sizing and pin swaps alone
# Setup repair that may buffer strings rebuffer chains on the combiner's side
# loads (flow/biya_adsb/post_cts.tcl), and nothing here takes them out again.
if {[info commands flow_repair_timing_helper] eq {}} {
    rename repair_timing_helper flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        flow_repair_timing_helper -skip_buffering {*}$args
    }
}

# Let the incremental routes after repair through with the same overflow
# The flow passes GLOBAL_ROUTE_ARGS only to the first route, and the tenth
# run's incremental route after slew repair stopped on the overflow that the
# first route had let through (GRT-0116).
if {[info commands flow_global_route] eq {}} {
    rename global_route flow_global_route
    proc ::global_route {args} {
        if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        flow_global_route {*}$args
    }
}

# Hold margin of global route's repair
# On the eleventh run the repair here met hold with 0.05 ns of margin on the
# global route's parasitics, and sign-off's extraction of the routed top read
# up to 0.061 ns below zero at the fast corner on 36 endpoints in func and 61
# in capture, short paths into scan data pins in the scheduler and the
# register block. The repair here aims 0.15 ns above zero (GRT_HOLD_SLACK_MARGIN),
# and the repair after the tree keeps HOLD_SLACK_MARGIN.
# The capture relations between tclk_top and a partition's tclk_q are left to
# the repair after the tree, which meets them on placement estimates, and to
# sign-off: each runs on its own test clock line, and the global route took
# the port nets of tclk_q0 and tclk_q2 from the north edge's middle 1.4 mm west
# to the die's edge on the way to their input buffers beside the partitions
# (the eleventh run's guides span x = 86 to 1,469 um). On those routes the
# repair read capture hold -2.56 ns (slow) into partition 0's window and sample
# inputs on the fourteenth run's tree, +0.20 ns on placement estimates, and
# spent over 3,000 iterations adding delay cells there. Sign-off read no
# capture hold miss into the partitions on the eleventh run.
set_false_path -hold -from [get_clocks tclk_top] -to [get_clocks {tclk_q0 tclk_q1 tclk_q2 tclk_q3}]
set_false_path -hold -from [get_clocks {tclk_q0 tclk_q1 tclk_q2 tclk_q3}] -to [get_clocks tclk_top]
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
    puts "Top global route: repair aims at $::env(HOLD_SLACK_MARGIN) ns of hold slack"
}

# Clock the late segment heads later
# After the tree, the routine in eco_clock_fanout.tcl runs before the shift
# clocks exist (they wait for the test clock lines), so it found nothing to do
# on the eleventh run, and sign-off read shift setup -0.360 ns on two segment
# heads behind partition 1's lockup latch, which that run's routed ECO then
# clocked later. Here the database holds every clock of the flow's SDC, so the
# heads are timed on the scaled placement estimates and clocked later before
# routing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] eco_scan_heads.tcl]
detailed_placement
global_connect
check_placement -verbose
