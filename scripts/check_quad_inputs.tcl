# Partition functional inputs into scan flops

# Each named input of the partition must reach only the D pins of scan flops,
# through buffers and delay cells, and each such flop's SCE must come from the
# scan_en port the same way. The top's shift constraints rest on this.
read_db $::env(QUAD_DB)
set block [ord::get_db_block]
set ports $::env(QUAD_INPUTS)

set failures {}
set checked 0
set flops 0
set unloaded 0

# Follow a net back through buffers to a port
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {} || ![is_repeater [[$driver getInst] getMaster]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc is_repeater {master} {
    set name [$master getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]
        || [string match sg13g2_dlyb* $name]}]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {$base ni $ports || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    incr checked
    set pending [list [$bterm getNet]]
    if {[lindex $pending 0] eq "NULL"} {
        incr unloaded
        continue
    }
    set reached 0
    set loads 0
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] eq "sg13g2_antennanp"} {
                continue
            }
            incr loads
            if {[is_repeater $master]} {
                lappend pending [[$inst findITerm X] getNet]
                continue
            }
            if {[string match sg13g2_sdf* [$master getName]] && $pin eq "D"} {
                set enable [[$inst findITerm SCE] getNet]
                if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
                    lappend failures "$name reaches [$inst getName], whose SCE does not come from scan_en"
                }
                incr reached
                continue
            }
            lappend failures "$name reaches [$inst getName]/$pin ([$master getName])"
        }
    }
    if {$loads == 0} {
        incr unloaded
    } elseif {$reached == 0} {
        lappend failures "$name reaches no scan flop"
    }
    incr flops $reached
}

if {$checked == 0} {
    lappend failures "no input of [join $ports] found"
}
foreach failure [lrange $failures 0 19] {
    puts "Quad inputs: $failure"
}
if {[llength $failures] > 0} {
    puts "Quad inputs: FAIL, [llength $failures] problems on $checked input pins"
    exit 1
}
puts "Quad inputs: PASS, $checked input pins ($unloaded without loads) reach $flops scan flop D pins, each enabled by scan_en"
