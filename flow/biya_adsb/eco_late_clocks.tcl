# Late clocks for the setup misses that sizing leaves

# On the eleventh run's routed wires sizing alone left the lanes' window write
# data and the combiner's product registers up to 0.21 ns short (on the
# ECO's estimates for changed nets). Each register whose data input still
# misses setup gets clock buffers on its own clock pin, one at a time and up to
# six, while the paths that it launches keep 0.1 ns of setup slack, each
# with a buffer's delay to spare. Its own data inputs may fall 0.05 ns short
# of hold, which the hold repair that follows takes back with delay on their
# short paths.
source [file join [file dirname [info script]] eco_clock_buffer.tcl]
set late_buffer sg13g2_buf_2
set late_margin 0.02
set late_keep 0.1
set late_hold -0.05
set late_limit 6
set late_registers 0
set late_buffers 0
set late_left 0
proc late_room {data_inputs output cell_name} {
    set hold [tcl::mathfunc::min {*}[lmap p $data_inputs {get_property [get_pins $p] slack_min}]]
    set launch [get_property $output slack_max]
    if {$hold - 0.08 < $::late_hold || $launch - 0.15 < $::late_keep} {
        puts [format "ECO: register %s stops: hold %.3f ns, launched paths %.3f ns" $cell_name $hold $launch]
        return 0
    }
    return 1
}
set late_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $late_margin]
set late_pins [lsort -unique [lmap end $late_ends {get_full_name [$end pin]}]]
foreach pin_name $late_pins {
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![string match sg13g2_sdf* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} {
        incr late_left
        puts "ECO: setup miss at $pin_name is not a register's data input"
        continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data_inputs [lsearch -all -inline -not [lmap p $inputs {get_full_name $p}] */CLK]
    set output [get_pins $cell_name/Q]
    # A buffer of this size on one clock pin adds about 0.12 ns at the slow
    # corner and 0.06 ns at the fast one, so it goes in only where both sides
    # keep their margins after 0.15 and 0.08 ns.
    set guard {late_room $data_inputs $output $cell_name}
    lassign [clock_register_later $cell $pin $late_margin $late_limit $late_buffer eco_late_clock $guard] \
        start slack count
    if {$count > 0} {
        incr late_registers
        incr late_buffers $count
        puts [format "ECO: register %s from %.3f to %.3f ns with %d clock buffers" $cell_name $start $slack $count]
    }
    if {$slack < $late_margin} {
        incr late_left
    }
}
puts "ECO: $late_registers registers clocked later with $late_buffers buffers, $late_left setup misses left"
