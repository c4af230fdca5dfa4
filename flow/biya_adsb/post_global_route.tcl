# Top after global route

# Connect the supply pins of the cells that repair added
source [file join [file dirname [file normalize [info script]]] .. common connect_supplies.tcl]

# Give the capture relations between the test clock lines back their hold
# checks, which pre_global_route.tcl took out of the repair here, so that the
# SDC written with the database keeps them
unset_path_exceptions -hold -from [get_clocks tclk_top] -to [get_clocks {tclk_q0 tclk_q1 tclk_q2 tclk_q3}]
unset_path_exceptions -hold -from [get_clocks {tclk_q0 tclk_q1 tclk_q2 tclk_q3}] -to [get_clocks tclk_top]
