# Top clock tree setup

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
