# Hold delay cells on long wires

# Hold repair at global route put chains of delay cells on the scan inputs
# into the partitions, and where one of them drives a long wire its delay at
# the slow corner grows with the load. On the eleventh run two such cells
# before u_quad2/scan_in[0] took 2.1 ns each with 174 and 260 fF, and the path
# missed functional mode's one-period bound on scan_in by 0.71 ns. A delay
# cell whose output slew passes 0.4 ns gets an sg13g2_buf_8 at its output pin
# that takes the wire, where its output has less than 0.3 ns of setup slack or
# more than 2 ns of slew (80% of the slow corner's limit). The hold that the
# cell then gives up at the fast corner is repaired after setup with the rest,
# by cells placed along the path.
# On the twelfth and thirteenth runs every delay cell over 0.4 ns was taken
# (260 of them), and the incremental global route sent most of the 98 nets
# that it detoured from their pins' box through these cells' nets.
set delay_slew 0.4
set delay_slack 0.3
set delay_slew_limit 2.0
set delay_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set output [get_pins -quiet [$inst getName]/X]
    if {$output eq ""} {
        error "ECO: delay cell [$inst getName] has no output pin X"
    }
    set slew [get_property $output slew_max]
    if {$slew <= $delay_slew} {
        continue
    }
    set slack [get_property $output slack_max]
    if {$slack >= $delay_slack && $slew <= $delay_slew_limit} {
        continue
    }
    set net [get_nets -of_objects $output]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_delay_drive_$delay_buffers -net_name eco_delay_drive_net_$delay_buffers
    puts [format "ECO: delay cell %s drove %.3f ns of slew with %.3f ns of setup slack" [$inst getName] $slew $slack]
    incr delay_buffers
}
puts "ECO: $delay_buffers delay cells relieved of their wires"
