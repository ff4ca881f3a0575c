# ECO on the top's routed tree: each tile's clock pin is held back until the
# tile's registers meet the top's mean clock arrival. The tile's Liberty view
# gives a longer internal latency than its registers see, so the tree clocks
# the tiles early, and routing widens the gap (0.4 ns at the slow corner).
set corner [lindex $::env(CORNERS) 0]
set internal [string trim [exec cat $::env(PEA_TILE_LATENCY)]]

proc tile_clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising clk at [get_full_name $pin]"
}

# mean arrival at the top's own registers
set total 0.0
set count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/CLK]}
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
}
set target [expr {$total / $count - $internal}]

# A buffer at a time before each tile's clock pin, while that brings the
# pin nearer its target
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "pea_tile"} continue
    set name [$tile getName]
    for {set added 0} {$added < 8} {incr added} {
        set late [expr {$target - [tile_clock_arrival [get_pins $name/clk] $corner]}]
        if {$late < 0.06} break
        set pin [[$tile findITerm clk] getBBox]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/clk] \
            -location [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0 - 6.0}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        {*}$::tile_clock_refresh
    }
    utl::info FLW 945 [format "%s: clock pin at %.3f ns, %.3f ns from its target, %d buffers added" $name \
        [tile_clock_arrival [get_pins $name/clk] $corner] $late $added]
}
