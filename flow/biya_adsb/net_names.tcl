# Net names apart from instance names

# A SPEF reader takes a node written as NAME:NUMBER for a pin of instance NAME
# when such an instance exists. The eleventh run's partition clock buffers
# and their nets shared names, and sign-off's extraction then left those 11
# nets without parasitics. Each net that has an instance's name is renamed.
# With NET_NAMES_DB set, the script edits that database in a session of its
# own, as it did once on the eleventh run's routed database.
if {[info exists ::env(NET_NAMES_DB)]} {
    read_db $::env(NET_NAMES_DB)
}
set names_block [ord::get_db_block]
set renamed 0
foreach net [$names_block getNets] {
    set name [$net getName]
    if {[$names_block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "Net names: $renamed nets renamed apart from their instances"
if {[info exists ::env(NET_NAMES_DB)]} {
    write_db $::env(NET_NAMES_DB)
}
