# Flat timing across the hierarchy

# Run with sta. Reads FLAT_NETLISTS (the top's and the partition's), links
# FLAT_TOP, reads FLAT_SPEF for the top and FLAT_PARTITION_SPEF into each
# instance of FLAT_PARTITIONS, then FLAT_LIBS (one corner) and FLAT_SDC (one
# mode). FLAT_PARASITICS=none times without parasitics, which only tests the
# script. FLAT_NAME labels the result lines.
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_LIBS FLAT_SDC FLAT_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Flat timing: FAIL, $name is not set"
        exit 1
    }
}
set label $::env(FLAT_NAME)
set no_parasitics [expr {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) eq "none"}]
set spef [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
if {!$no_parasitics && ($spef eq "" || ($partitions ne "" && $partition_spef eq ""))} {
    puts "Flat timing: $label FAIL, no SPEF for the top or the partition"
    exit 1
}
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $::env(FLAT_SDC) \
        [expr {$no_parasitics ? "" : [concat $spef $partition_spef]}]] {
    if {![file exists $file]} {
        puts "Flat timing: $label FAIL, no $file"
        exit 1
    }
}

# Link the levels into one netlist
# The partition's Liberty view is not read, so every instance links to the
# partition's own netlist.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    puts "Flat timing: reading $netlist"
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)
foreach instance $partitions {
    if {[llength [get_cells -quiet $instance]] != 1} {
        puts "Flat timing: $label FAIL, no instance $instance in $::env(FLAT_TOP)"
        exit 1
    }
}

# Annotate each level's parasitics
if {$no_parasitics} {
    puts "Flat timing: no parasitics, every wire counts as ideal"
} else {
    puts "Flat timing: parasitics of $::env(FLAT_TOP) from $spef"
    read_spef $spef
    foreach instance $partitions {
        puts "Flat timing: parasitics of $instance from $partition_spef"
        read_spef -path $instance $partition_spef
    }
    report_parasitic_annotation
}

# Read the mode's constraints on the built tree
# With clock_tree_built set, the SDC propagates the clocks and counts the port
# budgets from the registers' mean clock arrival, as it does in sign-off.
puts "Flat timing: constraints from $::env(FLAT_SDC)"
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Collect slack figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Count unconstrained endpoints
# An output pin without a load is an endpoint to OpenSTA but no path end.
set endpoints 0
set unconstrained 0
foreach pin [sta::endpoints] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} continue
    incr endpoints
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr unconstrained
        if {$unconstrained <= 10} {
            puts "Flat timing:   unconstrained [get_full_name $pin]"
        }
    }
}

# Judge
set failures {}
foreach {figure value} [list "setup WNS" $setup_wns "setup TNS" $setup_tns "hold WNS" $hold_wns "hold TNS" $hold_tns] {
    if {![string is double -strict $value]} {
        lappend failures "$figure unread"
    } elseif {$value < 0.0} {
        lappend failures [format "%s %.3f ns" $figure $value]
    }
}
if {$endpoints == 0} {
    lappend failures "no endpoints"
}
puts [format "Flat timing: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns, %d endpoints, %d unconstrained" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns $endpoints $unconstrained]
if {[llength $failures]} {
    puts "Flat timing: $label FAIL, [join $failures {, }]"
    exit 1
}
puts "Flat timing: $label PASS[expr {$no_parasitics ? ", without parasitics" : ""}]"
