# Top after global route

# Connect the supply pins of the cells that repair added
source [file join [file dirname [file normalize [info script]]] .. common connect_supplies.tcl]
