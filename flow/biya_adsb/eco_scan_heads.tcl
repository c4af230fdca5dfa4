# Late clocks for the top's segment heads

# A partition's chain ends in a lockup latch that opens on its clock's falling
# edge, and tclk_q1 falls 4 ns ahead of tclk_top's next rising edge in shift.
# With the partitions' clock pins delayed to the top's registers, the segment
# heads behind partition 1 missed shift setup on the eleventh run's placement
# estimates (-0.44 ns at u_lane1.capture_data[1]). Each head whose scan input
# misses gets clock buffers on its own clock pin, up to six, until the scan
# input meets setup with 0.1 ns to spare. Its functional paths are repaired
# afterwards with the rest.
source [file join [file dirname [info script]] eco_clock_buffer.tcl]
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
            lassign [clock_register_later $head $load $head_margin $head_limit $head_buffer eco_head_clock] \
                start slack count
            if {$count > 0} {
                incr skewed
                incr head_buffers $count
                puts [format "ECO: segment head %s from %.3f to %.3f ns with %d clock buffers" \
                    $head_name $start $slack $count]
            }
        }
    }
}
puts "ECO: $skewed segment heads clocked later with $head_buffers buffers"
