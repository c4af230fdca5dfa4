# Hold buffer area check

# Reads HOLD_DB (a routed database) and fails when the resizer's hold buffers
# take more than HOLD_LIMIT_PCT of the standard-cell area. The resizer names
# every hold buffer hold<N>, behind its module's path inside a kept module.
# Macros, fill, decap and taps are not cell area.
set db_file $::env(HOLD_DB)
set limit_pct [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]
puts "Hold buffers: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and hold-buffer areas
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "Hold buffers: FAIL, no standard cells in $db_file"
    exit 1
}

# Judge against the limit
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "Hold buffers: %d cells, %.1f um2 of %.1f um2 cell area (%.2f%%, limit %s%%)" \
    $hold_count $hold_area $cell_area $hold_pct $limit_pct]
if {$hold_pct > $limit_pct} {
    puts "Hold buffers: FAIL"
    exit 1
}
puts "Hold buffers: PASS"
