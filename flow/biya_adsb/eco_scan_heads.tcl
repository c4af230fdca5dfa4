# Late clocks for the top's segment heads

# A partition's chain ends in a lockup latch that opens on its clock's falling
# edge, and tclk_q1 falls 4 ns ahead of tclk_top's next rising edge in shift.
# With the partitions' clock pins delayed to the top's registers, the segment
# heads behind partition 1 missed shift setup on the eleventh run's placement
# estimates (-0.44 ns at u_lane1.capture_data[1]). Each head whose scan input
# misses gets clock buffers on its own clock pin, up to six, until the scan
# input meets setup with 0.1 ns to spare. Its functional paths are repaired
# afterwards with the rest.
set head_buffer sg13g2_buf_2
set head_margin 0.1
set head_limit 6
set skewed 0
set head_buffers 0
foreach quad {0 1 2 3} {
    foreach bit {0 1 2 3 4 5 6 7} {
        set scan_out [get_pins "u_quad$quad/scan_out\[$bit\]"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $scan_out] -filter "direction == input"] {
            if {[get_property $load lib_pin_name] ne "SCD"} {
                continue
            }
            set head [get_cells -of_objects $load]
            set head_name [get_full_name $head]
            set slack [get_property $load slack_max]
            set start $slack
            set count 0
            while {$slack < $head_margin && $count < $head_limit} {
                set clock_pin [get_pins $head_name/CLK]
                set clock_net [get_nets -of_objects $clock_pin]
                lassign [[sta::sta_to_db_inst $head] getLocation] x y
                insert_buffer -net [get_full_name $clock_net] -load_pins $clock_pin -buffer_cell $head_buffer \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_head_clock_$head_buffers -net_name eco_head_clock_net_$head_buffers
                incr head_buffers
                incr count
                set slack [get_property $load slack_max]
            }
            if {$count > 0} {
                incr skewed
                puts [format "ECO: segment head %s from %.3f to %.3f ns with %d clock buffers" \
                    $head_name $start $slack $count]
            }
        }
    }
}
puts "ECO: $skewed segment heads clocked later with $head_buffers buffers"
