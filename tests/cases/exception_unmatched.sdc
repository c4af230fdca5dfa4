# Beam-quad functional mode with an unmatched exception

# Bad input for scripts/exception_endpoints.tcl, which must fail on the false
# path below because no path leads from smp_valid to scan_out[0].
source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 8.695 [get_ports clk]

# Test controls
# The top holds the reset bypass and the scan enable off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Sample input to scan output
# smp_valid only reaches registers, so this false path matches nothing.
set_false_path -from [get_ports smp_valid] -to [get_ports {scan_out[0]}]
