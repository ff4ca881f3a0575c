# laypnr layer of the clock trunk
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    # Only trunk nets between two trunk cells go to Metal5. The upright net
    # from the clock pin is left to the router.
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [llength [$net getBTerms]]} continue
    set_net_routing -layers Metal5 [get_nets [$net getName]]
}
