# Ring bank output registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

# Open the channels again
# macro_place.tcl kept global placement out of them. The back gap between the
# pairs, under 10 um high, stays blocked.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] - [$box yMin] > 10 * $dbu} {
        odb::dbBlockage_destroy $blockage
    }
}

# Release the interface registers that sram_interface.tcl fixed
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Return the cells on an SRAM output up to the flop that alone loads it
# Timing-driven global placement keeps some of its buffers, so the walk passes
# through one buffer at most. Nothing is returned if the net branches.
proc sram_pin_cells {iterm} {
    set cells {}
    for {set step 0} {$step < 2} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads $other
            }
        }
        if {[llength $loads] != 1} {
            return {}
        }
        set cell [[lindex $loads 0] getInst]
        set master [[$cell getMaster] getName]
        if {$master eq "sg13g2_sdfrbpq_1"} {
            return [linsert $cells 0 $cell]
        }
        if {![string match sg13g2_buf_* $master]} {
            return {}
        }
        lappend cells $cell
        set iterm [$cell findITerm X]
    }
    return {}
}

# Move each ring bank's output register to its pin
# The read data arrives 6.4 to 6.6 ns after the clock, so its margin must go to
# the register and not to a wire. The registers take the first two rows of the
# channel by turns, since a flop is wider than the pin pitch, and the detailed
# placer legalizes them where they stand.
set moved 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    # The pins lie on the bottom edge in R0 and MY, and on the top in MX and R180
    set pins_south [expr {[$sram getOrient] in {R0 MY}}]
    set rows_up [expr {int(ceil(double([$box yMax] - $core_bottom) / $row_height))}]
    set index 0
    foreach iterm [$sram getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set cells [sram_pin_cells $iterm]
        if {![llength $cells]} continue

        lassign [$iterm getAvgXY] found pin_x pin_y
        set row [expr {$index % 2}]
        if {$pins_south} {
            set y [expr {[$box yMin] - ($row + 1) * $row_height}]
        } else {
            set y [expr {$core_bottom + ($rows_up + $row) * $row_height}]
        }
        # Put the flop at the pin and any buffer beside it
        foreach cell $cells {
            set x [expr {$pin_x - [[$cell getMaster] getWidth] / 2}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr index
        incr moved
    }
}
puts "Ring bank registers: $moved flops moved to their SRAM pins"
