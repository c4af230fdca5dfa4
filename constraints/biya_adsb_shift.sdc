# Biya-ADSB shift mode

source /opt/signoff/sdc.tcl

# Test clocks
# The five test clocks rise 8 ns apart, tclk_top first, so that no more than
# one level's flops switch on an edge.
set period 40.0
set rise 0.0
foreach clock {tclk_top tclk_q0 tclk_q1 tclk_q2 tclk_q3} {
    create_clock -name $clock -period $period -waveform [list $rise [expr {$rise + 20.0}]] [get_ports $clock]
    set_clock_uncertainty -setup 1.2 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
    set rise [expr {$rise + 8.0}]
}

# Test controls
# The clock muxes select the test clocks, hclk registers included, and the
# reset bypasses are on.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional ports
# The tester holds the functional inputs steady in the test modes and does not
# strobe the functional outputs, so their paths are bounded to one main clock
# period like the asynchronous inputs.
set functional_inputs [get_ports -filter "direction == input" {smp* msg_ready ahb_*}]
set functional_outputs [get_ports {msg_valid msg_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_max_delay 8.695 -ignore_clock_latency -from $functional_inputs
# A steady input has no hold relation to the test clocks.
set_false_path -hold -from $functional_inputs
# The functional outputs are not strobed in this mode.
set_max_delay 8.695 -ignore_clock_latency -to $functional_outputs
# Nor are they held for a hold check.
set_false_path -hold -to $functional_outputs

# Partition functional inputs
# Each of these pins is registered straight into a scan flop of the partition,
# which takes its scan input while scan_en is 1, so no partition flop captures
# them in this mode. The partition's timing view still checks them against the
# partition's clock, without the scan enable's condition, and on the tenth run
# read 8 ns from tclk_top's edge to tclk_q0's into win_wr_row (-1.07 ns). They
# keep one main clock period, as the functional ports do.
# make check-quad-inputs proves the structure on the partition's netlist.
set quad_functional_inputs {smp_valid smp_data win_rd_req win_rd_bank win_rd_row win_wr_req win_wr_bank
    win_wr_row win_wr_data evt_ready cfg_req cfg_we cfg_addr cfg_wdata}
set quad_input_pins {}
foreach quad {0 1 2 3} {
    foreach port $quad_functional_inputs {
        lappend quad_input_pins {*}[get_pins -quiet -filter "direction == input" u_quad$quad/${port}*]
    }
}
if {[llength $quad_input_pins] != 784} {
    error "Shift constraints: [llength $quad_input_pins] partition functional input pins, not 784"
}
# Bounded like the functional ports, with no hold relation. Where the
# partitions are read as netlists, as flat timing reads them, the pins are
# hierarchical and no endpoint, and the bound goes through them to the flops
# behind: the eleventh run's flat timing read -0.418 ns into u_quad0's
# cfg_addr register on the shift clocks.
if {[get_property [lindex $quad_input_pins 0] is_hierarchical]} {
    set_max_delay 8.695 -ignore_clock_latency -through $quad_input_pins
    set_false_path -hold -through $quad_input_pins
} else {
    set_max_delay 8.695 -ignore_clock_latency -to $quad_input_pins
    set_false_path -hold -to $quad_input_pins
}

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

# Scan ports
# Each partition's chains start on its own test clock, and every chain ends in
# the top's segment on tclk_top.
set top_outside [at_mean_arrival tclk_top]
foreach quad {0 1 2 3} {
    set chains [get_ports [lmap bit {0 1 2 3 4 5 6 7} {format "scan_in\[%d\]" [expr {8 * $quad + $bit}]}]]
    lassign [quad_scan_outside tclk_q$quad $quad] quad_outside quad_insertion
    set_input_delay {*}$quad_outside -max [expr {20.0 + $quad_insertion}] $chains
    set_input_delay {*}$quad_outside -min 0.0 $chains
}
set_output_delay {*}$top_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$top_outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n reaches every flop's reset through the bypasses and is asynchronous to
# the test clocks, so it is bounded to one main clock period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold relation to the test clocks.
set_false_path -hold -from [get_ports rst_n]
