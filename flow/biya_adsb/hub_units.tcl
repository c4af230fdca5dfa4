# Hub units by cell

set ::hub_units {u_hub/u_lane0 u_hub/u_lane1 u_hub/u_lane2 u_hub/u_lane3 u_hub/u_event_merge
                 u_hub/u_config_fanout u_hub/u_sequencer u_hub/u_estimate u_hub/u_combiner}

# Return a dict from hub instance name to unit
# Registers and kept modules carry their unit's name. The lanes' and the event
# merge's logic is flattened into the hub, so a cell without a unit prefix
# takes the unit that most of its neighbours on nets of up to 16 pins belong
# to, in up to six rounds. Cells that no round reaches stay out of the dict.
proc hub_unit_map {block} {
    set unit_of [dict create]
    set open {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set found ""
        foreach unit $::hub_units {
            if {[string match "${unit}\[./\]*" $name]} {
                set found $unit
            }
        }
        if {$found ne ""} {
            dict set unit_of $name $found
        } elseif {[string match "u_hub/*" $name]} {
            lappend open $inst
        }
    }
    for {set round 0} {$round < 6 && [llength $open] > 0} {incr round} {
        set still {}
        foreach inst $open {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $unit_of $other_name]} {
                        dict incr votes [dict get $unit_of $other_name]
                    }
                }
            }
            if {[dict size $votes] == 0} {
                lappend still $inst
                continue
            }
            dict set unit_of [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        set open $still
    }
    set ::hub_unnamed [llength $open]
    return $unit_of
}
