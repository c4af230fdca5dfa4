# Mode constraints with their port budgets resolved

# The committed SDC counts port budgets from the mean clock arrival through
# sign-off's helper, which the chip team does not have. Read on the routed
# level, it names the register nearest the mean as each budget's reference
# pin, and write_sdc keeps that pin, so the written file stands alone.
foreach name {MODE_DB MODE_LIBS MODE_SPEF MODE_SDC MODE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Mode SDC: FAIL, $name is not set"
        exit 1
    }
}

# Load the routed level at one corner
foreach lib $::env(MODE_LIBS) {
    read_liberty $lib
}
read_db $::env(MODE_DB)
read_spef $::env(MODE_SPEF)

# Read the mode on the built tree and write it out
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUT)

# Check that nothing of the helper is left
set written [open $::env(MODE_OUT)]
set text [read $written]
close $written
if {[regexp {at_mean_arrival|mean_clock_arrival|source } $text]} {
    puts "Mode SDC: FAIL, $::env(MODE_OUT) still calls the helper"
    exit 1
}
puts "Mode SDC: wrote $::env(MODE_OUT), [llength [all_clocks]] clocks, [regexp -all -- {-reference_pin} $text] budgets at a reference pin"
