# Clock insertion delay and skew

# Reads CLOCK_DB (a database after clock tree synthesis), CLOCK_LIBS, CLOCK_SDC
# and CLOCK_SPEF if given, else estimates the parasitics from placement.
# CLOCK_SKEW_MAX_NS and CLOCK_LATENCY_MAX_NS are the limits for every clock.
# CLOCK_EDIT names a script run on the database before timing, for the bad case.
foreach name {CLOCK_DB CLOCK_LIBS CLOCK_SDC CLOCK_SKEW_MAX_NS CLOCK_LATENCY_MAX_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Clock tree: FAIL, $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_DB) $::env(CLOCK_LIBS) $::env(CLOCK_SDC) $spef] {
    if {![file exists $file]} {
        puts "Clock tree: FAIL, no $file"
        exit 1
    }
}
set skew_limit $::env(CLOCK_SKEW_MAX_NS)
set latency_limit $::env(CLOCK_LATENCY_MAX_NS)

# Read the design
puts "Clock tree: reading $::env(CLOCK_DB)"
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    puts "Clock tree: editing the database with $::env(CLOCK_EDIT)"
    source $::env(CLOCK_EDIT)
}
read_sdc $::env(CLOCK_SDC)

# Propagate the clocks before the estimate, which leaves out ideal clock nets
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    puts "Clock tree: parasitics from $spef"
    read_spef $spef
} else {
    puts "Clock tree: parasitics estimated from placement"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Read report_clock_skew for every clock at once
# Its -clocks option stops on an unset variable in this OpenSTA.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set report [sta::redirect_string_end]
set tool_skews [dict create]
foreach line [split $report "\n"] {
    regexp {^Clock (\S+)} $line -> report_clock
    if {[regexp {(-?[0-9.]+) setup skew} $line -> value]} {
        dict set tool_skews $report_clock $value
    }
}

# Measure every clock at its register and macro clock pins
# The latency of a sink is its late rising arrival, with the mode's late derate,
# less the clock's rising edge. Clock gates are no sinks here. report_clock_skew
# is printed beside the figures only for comparison, because it adds the
# uncertainty and takes the gates' enable checks as targets.
set failures {}
set measured 0
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    lappend failures "no clock in $::env(CLOCK_SDC)"
}
foreach clock $clocks {
    set name [get_name $clock]
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    set sinks [all_registers -clock $name -clock_pins]
    if {[llength $sinks] == 0} {
        puts "Clock tree: $name has no sinks"
        continue
    }
    set earliest ""
    set latest ""
    set unread 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unread
            continue
        }
        set latency [expr {$arrival - $edge}]
        if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
        if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    }
    if {$unread > 0 || $earliest eq ""} {
        lappend failures "$name: $unread of [llength $sinks] sinks without an arrival"
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    incr measured

    set tool_skew [expr {[dict exists $tool_skews $name] ? [dict get $tool_skews $name] : "unread"}]
    puts [format "Clock tree: %s, %d sinks, insertion delay %.3f to %.3f ns, skew %.3f ns (report_clock_skew %s ns)" \
        $name [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew $tool_skew]
    puts "Clock tree:   earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %s ns" $name $skew $skew_limit]
    }
    if {[lindex $latest 0] > $latency_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %s ns" $name [lindex $latest 0] $latency_limit]
    }
}

if {$measured == 0} {
    lappend failures "no clock reaches a sink"
}

if {[llength $failures]} {
    puts "Clock tree: FAIL, [join $failures {, }]"
    exit 1
}
puts "Clock tree: PASS, skew within $skew_limit ns and insertion delay within $latency_limit ns"
