# Biya-ADSB flow constraints

# Start from the functional mode
# ORFS reads a copy of this file, so the mode file is found through the flow's setting.
source $::env(CONSTRAINTS_DIR)/biya_adsb_func.sdc

# Test controls
# Release the scan enable and the clock and reset selects, so that placement
# and repair see the shift paths too and hold is repaired on them. Sign-off
# holds them by mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Test control budgets
# scan_en gets 20% of the main period outside. test_mode is static while the
# clocks run, so it gets no outside delay.
set_input_delay {*}$main_outside -max 1.739 [get_ports scan_en]
set_input_delay {*}$main_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$main_outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$main_outside -min 0.0 [get_ports test_mode]

# Test control timing
# scan_en changes only in the tester's dead cycle, and sign-off times it in
# capture mode against the 40 ns test clock with 20 ns outside. test_mode is
# held in every mode. Two main clock periods stay inside that window, so the
# flow repairs these paths without holding them to 8.695 ns, which no mode asks.
set_multicycle_path -setup 2 -from [get_ports {scan_en test_mode}]
# The hold check stays on the launch edge.
set_multicycle_path -hold 1 -from [get_ports {scan_en test_mode}]

# AHB reset bypass
# With test_mode released, ahb_hresetn also reaches the main-side crossing
# flops through the two reset bypasses. That path is live only in capture and
# shift, where the port has no input delay and is bounded to 8.695 ns from the
# pin. The flow keeps the same 8.695 ns after the port's 10 ns hclk delay, so it
# neither repairs the path against the functional crossing bound, which the
# port's budget alone exceeds, nor leaves it unbounded.
set_max_delay 18.695 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk]

# Test controls into the AHB domain
# test_mode reaches the AHB slave's logic through the bypasses of the hclk
# reset synchronizers, and scan_en through its scan flops. The clk to hclk
# crossing bound takes these paths over the multicycle above and counts the
# input delay's reference, the registers' mean clock arrival of about 4.8 ns,
# against one period. They get the same two main periods as the multicycle.
set_max_delay 17.39 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks hclk]

# Scan inputs into the partitions
# A partition's chains start at registers inside the partition, which
# at_mean_arrival does not see at this level, where the partition is a macro:
# it then gives the test clock alone, and the ports launched at the clock's
# ideal edge while the partition's registers took the edge about 2.3 ns later
# at the fast corner (the top's test clock line to the partition's clock pin,
# and the partition's own tree), so hold repair put some 2.9 ns (fast) of delay
# cells on every scan input (thirteenth run record). Where the partition is a
# macro, its clock pin stands in for its registers: the ports count from the
# pin's arrival, earlier than the registers' mean by the partition's own
# insertion (2.114 to 2.355 ns on its run G), so the hold budget is no easier
# than the specification's 0.0 ns, and the setup budget of 20.0 ns gets that
# insertion's bound of 2.4 ns on top. Where the partitions are netlists, as in
# flat timing, at_mean_arrival finds their registers itself.
proc quad_scan_outside {clock quad} {
    set outside [at_mean_arrival $clock]
    set pin [get_pins u_quad$quad/clk]
    if {[llength $outside] == 2 && ![get_property $pin is_hierarchical]} {
        lappend outside -reference_pin $pin
        return [list $outside 2.4]
    }
    return [list $outside 0.0]
}

# Test clocks, once the tree is built
# The tree builder sees only the functional clocks. After the tree the test
# clocks join them with capture mode's aligned waveform, so that repair meets
# hold in capture and shift too, where tclk_top clocks the clk and hclk trees
# alike and each tclk_q enters at its partition's clock multiplexer. They share
# no register with the functional clocks: the multiplexers select one or the
# other.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set test_clocks {tclk_top tclk_q0 tclk_q1 tclk_q2 tclk_q3}
    foreach clock $test_clocks {
        create_clock -name $clock -period 40.0 [get_ports $clock]
        set_clock_uncertainty -setup 1.2 [get_clocks $clock]
        set_clock_uncertainty -hold 0.05 [get_clocks $clock]
    }
    set_propagated_clock [get_clocks $test_clocks]

    # SRAM data hold margin
    # On the ninth run, repair at global route read +0.056 ns of hold into the
    # message queue SRAM's A_DIN, and sign-off's extraction -0.063 ns, since
    # the route estimate loaded the launching flop with more wire than was
    # routed. The Liberty views of the two agree. The flow asks 0.2 ns there.
    set_clock_uncertainty -hold 0.2 [get_pins {u_msg_queue.u_macro/A_CLK u_signature.u_macro/A_CLK}]
    set_clock_groups -name test_modes -physically_exclusive -group [get_clocks {clk hclk}] \
        -group [get_clocks $test_clocks]
    # The groups leave input delays that are given against another clock at a
    # register's clock pin, so the functional and test clocks are cut by false
    # paths as well.
    set_false_path -from [get_clocks {clk hclk}] -to [get_clocks $test_clocks]
    set_false_path -from [get_clocks $test_clocks] -to [get_clocks {clk hclk}]

    # Scan ports on the test clocks
    # The functional bounds on the scan ports would hold the test clocks'
    # paths to one main period after 20 ns outside, so they are taken back,
    # and the ports get capture mode's budgets.
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    foreach quad {0 1 2 3} {
        set chains [get_ports [lmap bit {0 1 2 3 4 5 6 7} {format "scan_in\[%d\]" [expr {8 * $quad + $bit}]}]]
        lassign [quad_scan_outside tclk_q$quad $quad] quad_outside quad_insertion
        set_input_delay {*}$quad_outside -max [expr {20.0 + $quad_insertion}] $chains
        set_input_delay {*}$quad_outside -min 0.0 $chains
    }
    set test_outside [at_mean_arrival tclk_top]
    set_output_delay {*}$test_outside -max 20.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out[*]}]
    set_input_delay {*}$test_outside -max 20.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$test_outside -min 0.0 -add_delay [get_ports scan_en]

    # Functional bound on the scan inputs, kept on the main clock
    # Functional mode bounds every path from scan_in to one main period from
    # the pin, and the hold delay cells that repair put on the test clocks'
    # paths into the partitions count against it: on the eleventh run
    # scan_in[16] reached u_quad2 after 10.1 ns at the slow corner. The port
    # gets a main clock input delay of zero beside the test clocks' and the
    # bound to endpoints on the main clock, which the test clocks' paths do not
    # reach past the false paths above.
    set_input_delay 0.0 -clock clk -add_delay [get_ports {scan_in[*]}]
    set_max_delay 8.695 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk]
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk]
}

# Shift clocks
# Shift mode staggers the same ports 8 ns apart, tclk_top first. A partition's
# lockup latch then opens 4 to 12 ns ahead of tclk_top's edge, and the top's
# flops launch 8 to 32 ns ahead of a partition's, so these paths are repaired
# against the shift waveforms as well. The test clock lines are balanced with
# the capture clocks alone, since a pin's arrival is the latest of all its
# clocks' edges, so the repair after the tree adds these clocks itself once
# the lines are built.
proc add_shift_clocks {} {
    set test_clocks {tclk_top tclk_q0 tclk_q1 tclk_q2 tclk_q3}
    set shift_clocks {}
    set rise 0.0
    foreach clock $test_clocks {
        create_clock -name ${clock}_shift -period 40.0 -waveform [list $rise [expr {$rise + 20.0}]] \
            -add [get_ports $clock]
        set_clock_uncertainty -setup 1.2 [get_clocks ${clock}_shift]
        set_clock_uncertainty -hold 0.05 [get_clocks ${clock}_shift]
        lappend shift_clocks ${clock}_shift
        set rise [expr {$rise + 8.0}]
    }
    set_propagated_clock [get_clocks $shift_clocks]
    set_clock_groups -name shift_modes -physically_exclusive -group [get_clocks {clk hclk}] \
        -group [get_clocks $test_clocks] -group [get_clocks $shift_clocks]

    # Cut the shift clocks from every other clock
    # Without the false paths scan_en's input delay against clk showed hold
    # misses of 30 ns into tclk_top_shift.
    set other_clocks [get_clocks [concat clk hclk $test_clocks]]
    set_false_path -from $other_clocks -to [get_clocks $shift_clocks]
    set_false_path -from [get_clocks $shift_clocks] -to $other_clocks

    # Bound the partitions' functional pins on the shift clocks
    # Every flop behind a partition's functional input, and every top flop
    # that a functional output reaches, takes its scan input while the chains
    # shift, as sign-off's shift mode holds scan_en at 1. Left timed, the 8 ns
    # from tclk_top's edge to tclk_q0's blocked hold repair into partition 0's
    # window inputs on the eleventh run (687 hold misses, 2 buffers added).
    set quad_inputs {smp_valid smp_data win_rd_req win_rd_bank win_rd_row win_wr_req win_wr_bank
        win_wr_row win_wr_data evt_ready cfg_req cfg_we cfg_addr cfg_wdata}
    set quad_outputs {win_rd_data win_rd_valid evt_valid evt_last evt_data cfg_rdata cfg_ack}
    foreach quad {0 1 2 3} {
        foreach port $quad_inputs {
            set pins [get_pins -filter "direction == input" u_quad$quad/${port}*]
            set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $shift_clocks] -to $pins
            set_false_path -hold -from [get_clocks $shift_clocks] -to $pins
        }
        foreach port $quad_outputs {
            set_false_path -from [get_clocks $shift_clocks] \
                -through [get_pins -filter "direction == output" u_quad$quad/${port}*]
        }
    }

    # Scan ports on the shift clocks
    foreach quad {0 1 2 3} {
        set chains [get_ports [lmap bit {0 1 2 3 4 5 6 7} {format "scan_in\[%d\]" [expr {8 * $quad + $bit}]}]]
        lassign [quad_scan_outside tclk_q${quad}_shift $quad] quad_outside quad_insertion
        set_input_delay {*}$quad_outside -max [expr {20.0 + $quad_insertion}] -add_delay $chains
        set_input_delay {*}$quad_outside -min 0.0 -add_delay $chains
    }
    set shift_outside [at_mean_arrival tclk_top_shift]
    set_output_delay {*}$shift_outside -max 20.0 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$shift_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::defer_shift_clocks]} {
    add_shift_clocks
}
