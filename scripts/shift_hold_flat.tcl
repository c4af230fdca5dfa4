# Shift hold across the stagger boundaries, flat

# Load the design exactly as flat timing does
# flat_timing.tcl ends its session with exit, also when it only judges a miss,
# so exit is caught here and the report below runs on the loaded design.
set flat_status 0
rename exit flat_exit
proc exit {{status 0}} {
    set ::flat_status $status
    return -code return
}
source [file join [file dirname [info script]] flat_timing.tcl]
rename exit {}
rename flat_exit exit
if {[llength [all_clocks]] == 0 || [llength [get_cells -quiet u_quad*]] != 4} {
    puts "Shift hold: FAIL, flat timing did not load the design (status $flat_status)"
    exit 1
}

# Report the worst hold path of one group of paths
proc worst_hold {row arguments} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $ends] == 0} {
        puts "Shift hold: $row none"
        return
    }
    set path [lindex $ends 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "Shift hold: %s %.4f %s %s" $row [get_property $path slack] $start $end]
    sta::report_path_end $path
}
sta::set_report_path_format full_clock_expanded

# Stagger boundaries
foreach quad {0 1 2 3} {
    set partition_clock [get_clocks tclk_q$quad]
    worst_hold "partition_to_top $quad" [list -from $partition_clock -to [get_clocks tclk_top]]
    worst_hold "top_to_partition $quad" [list -from [get_clocks tclk_top] -to $partition_clock]
    worst_hold "ports_to_partition $quad" [list -from [all_inputs] -through [get_pins u_quad$quad/*]]
}

# Partition port classes
set classes {
    scan          {scan_in* scan_out*}
    controls      {rst_n test_mode scan_en}
    samples       {smp_*}
    window        {win_*}
    events        {evt_*}
    configuration {cfg_*}
}
dict for {class patterns} $classes {
    foreach direction {input output} {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet -filter "direction == $direction" u_quad*/$pattern]
        }
        if {[llength $pins] == 0} {
            puts "Shift hold: class $class $direction none"
            continue
        }
        worst_hold "class $class $direction" [list -through $pins]
    }
}
puts "Shift hold: done"
