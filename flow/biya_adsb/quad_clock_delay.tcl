# Delay each partition's clock pin to the top's registers
#
# Sourced from post_cts.tcl after the test clock lines, whose register_mean
# it uses. The tree builder balanced the partitions' clock pins short of the
# partitions' own insertion: on the tenth run the pins were reached at 1.58 to
# 1.61 ns and the top's registers at 4.17 to 4.39 ns (10th to 90th percentile)
# at the slow corner, and with 1.81 to 2.04 ns inside the partition its
# registers launched about 0.7 ns before the top's. Sign-off then read hold
# misses of -0.283 ns (fast) and -0.629 ns (capture, slow) from the
# partitions' event outputs into the event merge.
#
# A chain of clock buffers between each partition's clock multiplexer and its
# pin brings the pin to the top's mean register arrival less the middle of the
# partition's insertion from its slow Liberty view (min_clock_tree_path and
# max_clock_tree_path). The buffers sit after the multiplexer, so the
# functional and the test clock of a partition are delayed alike and the test
# clock lines keep their offsets.

set quad_delay_master sg13g2_buf_4
set quad_delay_max 16

# Middle of the partition's insertion at the slow corner, from its view
proc quad_view_insertion {} {
    set view {}
    foreach lib $::env(SLOW_LIB_FILES) {
        if {[string match *beam_quad_slow.lib [file tail $lib]]} {
            set view $lib
        }
    }
    if {$view eq {}} {
        utl::error FLW 970 "Partition clock delay: no beam_quad_slow.lib in SLOW_LIB_FILES"
    }
    set text [read [set channel [open $view]]]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[-0-9.eE\]+)" $text -> value]} {
            utl::error FLW 971 "Partition clock delay: no $kind in $view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc quad_pin_arrival {inst_name} {
    set time [get_property [get_pins $inst_name/clk] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 972 "Partition clock delay: no arrival at $inst_name/clk"
    }
    return $time
}

# Arrivals are read with test_mode held at 0, so that only clk reaches the
# pins: the shift clocks' staggered edges would count otherwise.
set quad_block [ord::get_db_block]
set quad_insertion [quad_view_insertion]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set quad_target [register_mean clk]
puts [format "Partition clock delay: top registers at %.3f ns, partition insertion %.3f ns, pin target %.3f ns" \
    $quad_target $quad_insertion [expr {$quad_target - $quad_insertion}]]
set buffer_master [[ord::get_db] findMaster $quad_delay_master]
foreach quad {0 1 2 3} {
    set inst [$quad_block findInst u_quad$quad]
    set pin [$inst findITerm clk]
    set start [quad_pin_arrival u_quad$quad]
    set count 0
    set arrival $start
    set step 0.0
    while {$count < $quad_delay_max} {
        set short [expr {$quad_target - $quad_insertion - $arrival}]
        # Stop once another buffer would overshoot by more than it gains
        if {$short < 0.5 * $step || ($count == 0 && $short < 0.05)} {
            break
        }
        set net [$pin getNet]
        set name "quad_clk_delay_${quad}_$count"
        set buffer [odb::dbInst_create $quad_block $buffer_master $name]
        set out_net [odb::dbNet_create $quad_block "${name}_net"]
        $out_net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        $pin connect $out_net
        lassign [$pin getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
        estimate_parasitics -placement
        set previous $arrival
        set arrival [quad_pin_arrival u_quad$quad]
        set step [expr {$arrival - $previous}]
    }
    puts [format "Partition clock delay: u_quad%d/clk from %.3f to %.3f ns with %d buffers" \
        $quad $start $arrival $count]
}
unset_case_analysis [get_ports test_mode]
global_connect
detailed_placement
estimate_parasitics -placement
