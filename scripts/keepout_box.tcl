# Keep-out box of the top

# Prints the box of the keep-out obstruction of KEEPOUT_DB in micrometres.
read_db $::env(KEEPOUT_DB)
source [file join [file dirname [file normalize [info script]]] .. flow biya_adsb keepout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Keep-out box: [lmap value [keepout_box $block] {format %.3f [expr {double($value) / $dbu}]}]"
