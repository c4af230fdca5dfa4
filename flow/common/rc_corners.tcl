# Parasitics per corner

# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give and the fast corner with 12% less. The nominal SPEF is
# copied once for each corner with that scale in its capacitance unit, so that
# repair sees the wires as sign-off will. A first ECO, timed on the nominal
# SPEF, read setup +0.26 ns where sign-off read -0.154 ns.
proc rc_scale {corner} {
    if {[string match *slow* $corner]} {
        return 1.12
    }
    if {[string match *fast* $corner]} {
        return 0.88
    }
    if {[string match *typ* $corner]} {
        return 1
    }
    error "RC corners: no capacitance scale for corner $corner"
}

proc write_corner_spefs {nominal} {
    set input [open $nominal]
    set text [read $input]
    close $input
    foreach corner [sta::scenes] {
        set scale [rc_scale $corner]
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text] != 1} {
            error "RC corners: $nominal has no unit line *C_UNIT 1 PF"
        }
        set output [open [file rootname $nominal]_$corner.spef w]
        puts -nonewline $output $corner_text
        close $output
    }
}

proc read_corner_spefs {nominal} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner [file rootname $nominal]_$corner.spef
    }
}

# Scale the platform's wire estimates per corner in the same way, so that
# repair before routing sees the slow corner's wires as sign-off will
proc scale_estimate_rc {} {
    set input [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $input] "\n"]
    close $input

    # Time clock wires on the layer that global routing gives them
    if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
        set layer_line [lsearch -inline -regexp $lines "^\\s*set_layer_rc\\s+-layer\\s+$::env(CLOCK_WIRE_LAYER)\\s"]
        if {![regexp {\-resistance\s+(\S+)\s+\-capacitance\s+(\S+)} $layer_line -> resistance capacitance]} {
            error "RC corners: no values for clock layer $::env(CLOCK_WIRE_LAYER) in setRC.tcl"
        }
        set index [lsearch -regexp $lines {^\s*set_wire_rc\s+-clock\s}]
        if {$index < 0} {
            error "RC corners: no clock wire line in setRC.tcl"
        }
        lset lines $index "set_wire_rc -clock -resistance $resistance -capacitance $capacitance"
        puts "RC corners: clock wires take $::env(CLOCK_WIRE_LAYER) ($resistance, $capacitance)"
    }
    foreach corner [sta::scenes] {
        set scale [rc_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_wire_rc|set_layer_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            if {[regexp {\-capacitance\s+(\S+)} $arguments -> capacitance]} {
                regsub {\-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]" arguments
            }
            $command {*}$arguments -corner $corner
        }
        puts "RC corners: estimates at $corner take $scale of the platform's capacitance"
    }
}

# Read a routed database's corner SPEFs and report its slack and electrical
# misses, as the routed ECO does before and after its changes
proc report_annotated {label spef} {
    read_corner_spefs $spef
    puts "ECO $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
