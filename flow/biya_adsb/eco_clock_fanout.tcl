# Fanout limit of the top

# The tree builder gave the first buffer under several clock gates 16 loads,
# against the Liberty fanout limit of 8 (48 buffers on the first routed top),
# and repair_design leaves clock nets alone. Each such net's loads are taken
# in groups of eight, ordered by x, and each group gets a buffer of the
# driver's size at its centre.
set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set added 0
foreach net [$block getNets] {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] || [$iterm isClocked]} {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $loads] <= 8} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set ordered [lsort -integer -index 0 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        set group [lrange $ordered $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $group {
            lassign $load x y name
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins $name]
        }
        set count [llength $group]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $master \
            -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
            -buffer_name eco_clock_$added -net_name eco_clock_net_$added
        incr added
    }
    incr split_nets
}
puts "ECO: $split_nets clock nets over a fanout of 8 split by $added buffers"

# Hold signal nets to the same limit in the repair that follows
# The flow SDC sets no fanout limit, and seven signal nets of the first routed
# top drove 9 to 24 loads.
set_max_fanout 8 [current_design]

# Clock the late segment heads later
source [file join [file dirname [info script]] eco_scan_heads.tcl]

# Give the hold delay cells' long wires to buffers
source [file join [file dirname [info script]] eco_delay_cells.tcl]

# Keep net names apart from instance names
source [file join [file dirname [info script]] net_names.tcl]
