# Later clocks for single registers

# Each buffer goes at the register, between its clock pin and the net that
# drove it, so that the register alone is clocked later. The buffers are
# added one at a time while PIN's setup slack stays under MARGIN, up to LIMIT
# of them, and while the command GUARD, when given, returns 1. They are named
# PREFIX_N with output nets PREFIX_N_net, N counting on over every call with
# that prefix. The result is the slack before, the slack after and the count.
proc clock_register_later {register pin margin limit master prefix {guard {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set start [get_property $pin slack_max]
    set slack $start
    set count 0
    while {$slack < $margin && $count < $limit} {
        if {$guard ne {} && ![uplevel 1 $guard]} {
            break
        }
        set name ${prefix}_[incr ::clock_later_count($prefix)]
        set clock_pin [get_pins [get_full_name $register]/CLK]
        set clock_net [get_nets -of_objects $clock_pin]
        lassign [[sta::sta_to_db_inst $register] getLocation] x y
        insert_buffer -net [get_full_name $clock_net] -load_pins $clock_pin -buffer_cell $master \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        incr count
        set slack [get_property $pin slack_max]
    }
    return [list $start $slack $count]
}
