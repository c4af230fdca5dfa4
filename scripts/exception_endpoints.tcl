# Endpoints under each timing exception

# Run with openroad, one mode a session. scripts/exception_endpoints.sh sets the
# EXCEPTION_* variables below for both levels.
foreach name {EXCEPTION_LIBS EXCEPTION_ODB EXCEPTION_SPEF EXCEPTION_SDC EXCEPTION_ROOT EXCEPTION_MODE EXCEPTION_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Exception endpoints: FAIL, $name is not set"
        exit 1
    }
}
set mode $::env(EXCEPTION_MODE)
set sdc [file normalize $::env(EXCEPTION_SDC)]
foreach file [concat $::env(EXCEPTION_LIBS) $::env(EXCEPTION_ODB) $::env(EXCEPTION_SPEF) $sdc] {
    if {![file exists $file]} {
        puts "Exception endpoints: $mode FAIL, no $file"
        exit 1
    }
}

# Stop on an input that can't be read
proc fail {text} {
    puts "Exception endpoints: $::mode FAIL, $text"
    exit 1
}

# Load the routed level
suppress_message STA 1212
foreach library $::env(EXCEPTION_LIBS) {
    read_liberty $library
}
read_db $::env(EXCEPTION_ODB)

# Read the parasitics
# The top's SPEF divides its hierarchy with |, so the timer takes the file's own
# divider while it reads it.
set spef $::env(EXCEPTION_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
puts "Exception endpoints: $mode, [[ord::get_db_block] getName] read with $spef"

# Split the SDC into commands
set watched {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set refused {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_clock_sense set_sense unset_path_exceptions read_sdc}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set commands {}
set text ""
set number 0
foreach line $lines {
    incr number
    if {$text eq ""} {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        set first $number
    }
    append text $line \n
    if {[info complete $text] && ![regexp {\\\n$} $text]} {
        lappend commands [list $first $number $text]
        set text ""
    }
}
if {$text ne ""} {
    fail "[file tail $sdc]:$first: command never ends"
}

# Take the comment block right above a line as its reason
# Variables set between the comment and the exception are passed over. A first
# comment line of five words or fewer without a period is the label of a group,
# not part of the reason.
proc reason_above {first} {
    set block {}
    for {set at [expr {$first - 2}]} {$at >= 0} {incr at -1} {
        set line [string trim [lindex $::lines $at]]
        if {[llength $block] == 0 && [regexp {^set\s} $line]} continue
        if {![string match #* $line]} break
        set block [linsert $block 0 [string trim [string range $line 1 end]]]
    }
    set label [lindex $block 0]
    if {[llength $block] > 1 && ![string match *. $label] && [llength [regexp -all -inline {\S+} $label]] <= 5} {
        set block [lrange $block 1 end]
    }
    join $block " "
}

# Source the SDC a command at a time
# Each exception's arguments are evaluated just before the command itself, so
# variables that the SDC sets again later are read with their value at the line.
proc capture {args} {
    set ::captured $args
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set exceptions {}
set watched_pattern "\\m([join [concat $watched $refused] |])\\M"
cd $::env(EXCEPTION_ROOT)
foreach command $commands {
    lassign $command first last text
    set name [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    set place "[file tail $sdc]:$first"
    set code [regsub -all -line {^\s*#.*$} $text ""]
    if {$name in $refused} {
        fail "$place: $name is not counted by this script"
    }
    if {$name ni $watched} {
        if {[regexp $watched_pattern $code]} {
            fail "$place: an exception inside $name can't be parsed to a line of its own"
        }
        if {[catch {uplevel #0 $text} message]} {
            fail "$place: $message"
        }
        continue
    }
    set ::captured {}
    if {[catch {uplevel #0 [regsub "^\\s*$name" $text ::capture]} message]} {
        fail "$place: $name can't be parsed, $message"
    }
    set arguments $::captured
    if {[catch {uplevel #0 $text} message]} {
        fail "$place: $message"
    }
    set brief [regsub -all {\s+} [string trim [regsub -all {\\\n} $text " "]] " "]
    set trailing ""
    regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$last - 1}]] -> trailing
    set reason [string trim "[reason_above $first] $trailing"]
    lappend exceptions [dict create name $name place $place brief $brief arguments $arguments reason $reason]
}
cd [file dirname [file normalize $::env(EXCEPTION_REPORT)]]

# Time as sign-off does
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "Exception endpoints: $mode, [llength $exceptions] exceptions in [file tail $sdc]"

# Split an exception's arguments into path options and its checks
proc path_options {exception} {
    set name [dict get $exception name]
    set arguments [dict get $exception arguments]
    set options {}
    set setup 0
    set hold 0
    set value_seen 0
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -setup { set setup 1 }
            -hold { set hold 1 }
            -ignore_clock_latency - -reset_path - -rise - -fall - -start - -end {}
            -comment { incr at }
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                set objects [lindex $arguments [incr at]]
                if {[llength $objects] == 0} {
                    return -code error "$word names nothing"
                }
                lappend options $word $objects
            }
            default {
                if {$name in {set_max_delay set_min_delay set_multicycle_path} && !$value_seen
                        && [string is double -strict $word]} {
                    set value_seen 1
                } else {
                    return -code error "unknown argument $word"
                }
            }
        }
    }
    switch -- $name {
        set_max_delay { set checks max }
        set_min_delay { set checks min }
        set_multicycle_path { set checks [expr {$hold ? "min" : "max"}] }
        default {
            set checks {}
            if {$setup || !$hold} { lappend checks max }
            if {$hold || !$setup} { lappend checks min }
        }
    }
    if {[llength $options] == 0} {
        return -code error "no -from, -through or -to"
    }
    list $options $checks
}

# Sort an endpoint by the pin that ends it
proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set port [get_name [$pin port]]
    set instance [sta::sta_to_db_inst [$pin instance]]
    set master [$instance getMaster]
    if {$port in {CLK A_CLK clk}} {
        return clock
    }
    if {[$master isBlock]} {
        switch -glob -- $port {
            scan_* { return scan }
            rst_n - test_mode { return async }
            default { return macro }
        }
    }
    if {[llength [lmap mterm [$master getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; set mterm }]] == 0} {
        return diode
    }
    if {![$master isSequential]} {
        return cut
    }
    if {[string match *lockup* [$instance getName]]} {
        return scan
    }
    switch -glob -- $port {
        SCD - SCE { return scan }
        RESET_B - SET_B { return async }
        GATE { return gate }
        default { return data }
    }
}

# Collect the endpoints of the paths that match the options
# One path an endpoint is enough to count it. Where an exception covers at most
# 1,000 endpoints, up to 100 paths an endpoint are read again for their
# startpoints, so an endpoint counts as reached from a register when any of its
# paths starts at one.
proc covered {options checks} {
    set found {}
    set ::starts {}
    foreach check $checks {
        set ends [sta::find_timing_paths -path_delay $check -unconstrained \
            -group_path_count 100000000 -endpoint_path_count 1 {*}$options]
        foreach end $ends {
            set pin [$end pin]
            set end_name [get_full_name $pin]
            if {[dict exists $found $end_name]} continue
            set end_clock [$end target_clk]
            dict set found $end_name [list \
                [expr {$end_clock in {NULL {}} ? "-" : [get_name $end_clock]}] \
                [end_kind $pin] \
                [expr {[$end is_unconstrained] ? "unconstrained" : [$end is_path_delay] ? "path_delay" : "check"}]]
            add_start $end $end_name
        }
    }
    if {[dict size $found] <= 1000} {
        foreach check $checks {
            foreach end [sta::find_timing_paths -path_delay $check -unconstrained -unique_paths_to_endpoint \
                    -group_path_count 100000000 -endpoint_path_count 100 {*}$options] {
                add_start $end [get_full_name [$end pin]]
            }
        }
    }
    return $found
}

# Note where a path starts
proc add_start {end end_name} {
    set start [sta::get_property $end startpoint]
    set clock [sta::get_property $end startpoint_clock]
    dict set ::starts $end_name [get_full_name $start] [list \
        [expr {[$start is_top_level_port] ? "port" : "register"}] \
        [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]]
}

# Collect the endpoints that a constant reaches before it propagates
proc reached {pins} {
    set found {}
    set ::starts {}
    foreach pin [sta::get_fanout -from $pins -flat -endpoints_only -trace_arcs all] {
        set end_name [get_full_name $pin]
        dict set found $end_name [list - [end_kind $pin] constant]
        dict set ::starts $end_name [get_full_name [lindex $pins 0]] {port -}
    }
    return $found
}

# Count a false path with it lifted
# The timer drops a false path's arrivals, so not even an unconstrained search
# finds them. The exception is lifted for the search, and every path exception
# is set again afterwards in the SDC's order, because lifting one also lifts any
# other on the same points.
proc lift_and_count {options checks} {
    upvar 1 found found
    set side [expr {$checks eq "max" ? "-setup" : $checks eq "min" ? "-hold" : ""}]
    sta::unset_path_exceptions {*}$side {*}$options
    set found [covered $options $checks]
    foreach exception $::exceptions {
        if {[dict get $exception name] in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
            set command [list [dict get $exception name] {*}[dict get $exception arguments]]
            uplevel #0 $command
        }
    }
}

# Count every exception
set report [open $::env(EXCEPTION_REPORT) w]
set paths [open $::env(EXCEPTION_REPORT).paths w]
puts $report [join {mode place command checks endpoints from_register functional data gate async scan clock macro port cut diode reason} \t]
set failures 0
set total 0
foreach exception $exceptions {
    set name [dict get $exception name]
    set place [dict get $exception place]
    if {$name eq "set_case_analysis"} {
        set pins [lindex [dict get $exception arguments] end]
        if {[llength $pins] == 0} {
            puts "Exception endpoints: $mode FAIL, $place: $name names nothing"
            incr failures
            continue
        }
        set checks constant
        set found [reached $pins]
    } else {
        if {[catch {path_options $exception} parsed]} {
            puts "Exception endpoints: $mode FAIL, $place: $name can't be parsed, $parsed"
            incr failures
            continue
        }
        lassign $parsed options checks
        if {$name eq "set_false_path"} {
            lift_and_count $options $checks
        } else {
            set found [covered $options $checks]
        }
    }

    # Split the endpoints by kind
    set counts [dict create from_register 0 functional 0 data 0 gate 0 async 0 scan 0 clock 0 macro 0 port 0 cut 0 diode 0]
    dict for {end_name facts} $found {
        lassign $facts end_clock end_kind type
        set from_register 0
        dict for {start_name start_facts} [dict get $::starts $end_name] {
            lassign $start_facts start_kind start_clock
            if {$start_kind eq "register"} {
                set from_register 1
            }
            puts $paths [join [list $mode $place $end_name $end_kind $type $start_kind $start_name $start_clock $end_clock] \t]
        }
        if {$from_register} {
            dict incr counts from_register
            if {$end_kind in {data gate macro async}} {
                dict incr counts functional
            }
        }
        if {[dict exists $counts $end_kind]} {
            dict incr counts $end_kind
        }
    }
    set endpoints [dict size $found]
    incr total $endpoints
    puts $report [join [list $mode $place [dict get $exception brief] [join $checks ,] $endpoints \
        {*}[dict values $counts] [dict get $exception reason]] \t]
    puts "Exception endpoints: $mode, $place $name, $endpoints endpoints ($checks), [dict get $counts functional] from a register to a functional pin"
    if {$endpoints == 0} {
        puts "Exception endpoints: $mode FAIL, $place: $name matches no endpoint"
        incr failures
    }
}
close $report
close $paths

# Sum up
puts "Exception endpoints: $mode, $total endpoints under [llength $exceptions] exceptions"
if {$failures} {
    puts "Exception endpoints: $mode FAIL, $failures of [llength $exceptions] exceptions unparsed or unmatched"
    exit 1
}
puts "Exception endpoints: $mode PASS"
