# Biya-ADSB functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# The clock muxes select clk and hclk, and the reset bypasses are off.
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off, so the scan data inputs of every flop are deselected.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sample streams
set main_outside [at_mean_arrival clk]
set_input_delay {*}$main_outside -max 3.9 [get_ports {smp*}]
set_input_delay {*}$main_outside -min 0.5 [get_ports {smp*}]

# Message stream
set_input_delay {*}$main_outside -max 3.5 [get_ports msg_ready]
set_input_delay {*}$main_outside -min 0.5 [get_ports msg_ready]
set_output_delay {*}$main_outside -max 3.5 [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$main_outside -min 0.0 [get_ports {msg_valid msg_data[*]}]

# AHB-Lite
# ahb_hresetn is released on an hclk edge, so it is timed like the other inputs.
# Its paths end in the hclk domain, and the main side's copy crosses into clk
# from the hclk reset synchronizer under the crossing bound below.
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 1.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Scan ports
# The tester drives scan_in and strobes scan_out only in the test modes, and
# holds scan_in steady in functional operation. Both are bounded to one main
# clock period like the asynchronous inputs.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# A steady input has no hold relation to the main clock.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The tester does not strobe scan_out in functional operation.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nor does it hold a value of scan_out for a hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings between clk and hclk
# The two clocks are asynchronous and every crossing passes a synchronizer or
# the request and acknowledge handshake, so its delay is bounded by one main
# clock period, counted without the trees' latencies.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound holds from hclk to clk.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Reset
# rst_n is asserted asynchronously and released through the synchronizers of
# the top and of each partition, so it is bounded to one clock period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
