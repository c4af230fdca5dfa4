# Top reset tree

# Repair builds the reset nets' fanout trees from the weakest buffers. On the
# ninth run the main reset crossed the band through 8 levels of sg13g2_buf_1,
# each driving up to 224 fF with 1.4 ns of slew, and reached the lanes 7.4 ns
# after the synchronizer (recovery -0.31 ns, and -0.50 ns from rst_n through
# the bypass in test). The tree keeps repair's topology and placement, which
# clusters the sinks by region, and takes a strong buffer at every node.
set block [ord::get_db_block]
set ::reset_buffer sg13g2_buf_8
set reset_master [[ord::get_db] findMaster $::reset_buffer]
if {$reset_master eq "NULL"} {
    utl::error FLW 980 "Reset tree: no $::reset_buffer"
}

# Collect the buffers between each reset pin and its net's first logic driver
proc reset_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

set buffers [dict create]
set roots [dict create]
set sinks 0
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    incr sinks
    set net [$reset getNet]
    while {1} {
        set driver [reset_driver $net]
        if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            if {$driver ne {}} {
                dict set roots [$driver getName] 1
            }
            break
        }
        if {[dict exists $buffers [$driver getName]]} {
            break
        }
        dict set buffers [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Take the strong buffer at every node
set swapped 0
dict for {name inst} $buffers {
    if {[[$inst getMaster] getName] ne $::reset_buffer} {
        $inst swapMaster $reset_master
        incr swapped
    }
}
puts "Reset tree: $sinks reset pins, [dict size $buffers] buffers under [dict size $roots] drivers, $swapped of them now $::reset_buffer"
