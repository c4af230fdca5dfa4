# Partition global routing

# Add the port diodes
source [file join [file dirname [file normalize [info script]]] .. common port_diodes.tcl]

# Derate the cell layers for detailed routing
# These settings apply from global routing on. Placement keeps the milder ones
# of fastroute.tcl, because the placer inflates cells by these adjustments.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Close Metal4 over the SRAMs
# An SRAM's Metal4 holds its supply pins and obstructions every 5.62 um, joined
# by bars across the gaps near its pin edge, so no signal can cross it on
# Metal4. Global routing still counted the gaps as tracks, and the detailed
# router then shorted signals against VDD! and VSS! over the ring banks.
# TopMetal1 keeps its full capacity there, because a region adjustment on it
# raised its resource 47-fold in the global router's report instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
        -layer Metal4 -adjustment 1.0
    incr sram_count
}
puts "Global route: Metal4 closed over $sram_count SRAMs"
