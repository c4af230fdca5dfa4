# Blockages after global placement

source [file join [file dirname [info script]] keepout.tcl]
set block [ord::get_db_block]

# Block placement over the keep-out
# Its rows are already cut, and the blockage keeps repair and ECO cells out too.
odb::dbBlockage_create $block {*}[keepout_box $block]

# Soften the blockages over the plain channels
# The clock trunk and repair buffers may use the channels, new logic may not.
foreach {west east} {u_quad0 u_quad1 u_quad2 u_quad3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == [$west_box xMax] && [$box xMax] == [$east_box xMin] &&
            [$box yMin] == [$west_box yMin] && [$box yMax] == [$west_box yMax]} {
            $blockage setSoft
        }
    }
}
