# Hub picture boxes

# Run with HUB_ODB and HUB_BOXES set. Writes one line a shape: its kind, then
# its box in database units. Kinds are the hub units, other cells, macros and
# fence outlines, and each unit also gets a label at its cells' centroid.
foreach name {HUB_ODB HUB_BOXES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Hub picture: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(HUB_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] hub_units.tcl]
set unit_of [hub_unit_map $block]
set out [open $::env(HUB_BOXES) w]

# Write the die, macros and cells
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set sums [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[dict exists $unit_of $name]} {
        set kind [string map {u_ ""} [file tail [dict get $unit_of $name]]]
        lassign [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : {0 0 0}}] count sum_x sum_y
        dict set sums $kind [list [incr count] [expr {$sum_x + [$box xMin]}] [expr {$sum_y + [$box yMin]}]]
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the fence outlines and the unit labels
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
dict for {kind sum} $sums {
    lassign $sum count sum_x sum_y
    puts $out "label [expr {$sum_x / $count}] [expr {$sum_y / $count}] $kind"
}
close $out
puts "Hub picture: [dict size $sums] units written to $::env(HUB_BOXES)"
