# SRAM clocks before the tree

# Take the SRAM clock pins off the clock net while the tree is built.
# The tree builder would put them on its macro tree with the 25 clock gates and
# balance them against the registers with chains of delay buffers, 10 and 11
# of them in front of ring banks 0 and 2 on run H. post_cts.tcl hangs each pin
# on a register leaf beside it instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[$iterm getInst] isBlock]} {
        continue
    }
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
if {[llength $::sram_clock_pins] == 0} {
    error "SRAM clocks: no SRAM clock pin on [$clock_net getName]"
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins taken off [$clock_net getName] for the tree"
