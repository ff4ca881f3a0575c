# laypnr: the clock trunk's horizontal nets, those under the trunk's rule
# that join two trunk cells, keep to Metal5. The net from the clock pin runs
# upright and is left to the router.
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [llength [$net getBTerms]]} continue
    set_net_routing -layers Metal5 [get_nets [$net getName]]
}
