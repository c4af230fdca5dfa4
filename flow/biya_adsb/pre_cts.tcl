# Top clock tree setup

# Stop on a partition view without its clock tree
# A view written from the placed partition gives its clock pin the load of
# every register clock pin inside (3.33 pF). The tree built against such a view
# put 7 ns on each partition's clock multiplexer, and its latency balancing
# then added about 10 ns of delay buffers ahead of the top's registers. The tree
# stage needs the view of the routed partition, whose clk takes 0.15 pF (run K).
foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "beam_quad_slow.lib"} continue
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("?clk"?\)\s*\{[^\}]*?capacitance\s*:\s*([0-9.eE+-]+)} $text -> clock_load]} {
        utl::error FLW 973 "Partition view: no capacitance of pin clk in $lib"
    }
    if {$clock_load > 0.5} {
        utl::error FLW 974 "Partition view: clk takes $clock_load pF in $lib, a view of the placed partition; take the routed views (make views-beam_quad, make top-views)"
    }
    puts "Partition view: clk takes $clock_load pF"
}

# Release the fences
# The fences have placed their units. Clock and repair buffers join no group,
# and the flow legalizes them straight after the tree is built, before any hook
# can add them to one, so each buffer that landed in a fence would be pushed out
# of it. With the fences gone every new cell stays near where it was put.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    lappend released [$group getName]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
puts "Fences released: [join $released]"

# Turn each cell that legalization leaves in place to its row's orientation
source [file join [file dirname [file normalize [info script]]] .. common row_orient.tcl]

# Legalize with the placement stage's displacement limit
# The flow legalizes the tree without arguments, and its placement setting is
# not passed on to this stage. With the stock limit of 500 sites and 100 rows
# legalization failed (DPL-0036) on 61 clock buffers and logic cells in the
# full strip above the signature SRAM, where the tree's root and its delay
# buffers land. Later calls, after timing repair, legalize incrementally: a
# full pass there with the wide limit had not ended after 30 minutes.
set ::tree_legalized 0
if {[info commands flow_detailed_placement] eq {}} {
    rename detailed_placement flow_detailed_placement
    proc ::detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement {2000 400}
        }
        if {$::tree_legalized && [lsearch -exact $args -incremental] < 0} {
            lappend args -incremental
        }
        flow_detailed_placement {*}$args
        orient_to_rows
        set ::tree_legalized 1
    }
}

# Start each top scan segment beside its partition's pin
source [file join [file dirname [info script]] scan_heads.tcl]

# Build the tree for clock wires on the layers that routing gives them
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
