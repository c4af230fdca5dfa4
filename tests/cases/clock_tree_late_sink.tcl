# Clock tree with one late sink

# Put four delay cells between one scan flop's clock pin and its net, which
# leaves that sink more than a nanosecond behind the rest of the tree. The
# database is edited in memory and never written.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no sg13g2_sdfrbpq_1 in the database"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master late_sink_delay$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_sink_net$stage]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "Clock tree: [$flop getName] now clocked through four sg13g2_dlygate4sd3_1"
