# Tile clock spine ECO on the routed top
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

# The tile view gives a longer internal latency than its registers see, so
# the tree clocks the tiles early, 0.4 ns at the slow corner once routed.
# Buffers go ahead of the spine driver one at a time while that brings the
# tiles' mean arrival nearer its target. Timing is updated from pins alone
# after each buffer, because an extraction with the new nets open drops the
# buffer's delay (one sg13g2_buf_2 read 0.10 ns, then 0.009 ns).
# Routed wire per stage is counted as PEA_SPINE_WIRE_NS.
set tiles [lmap tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "pea_tile"} continue
    $tile getName
}]
proc tiles_mean_arrival {tiles corner} {
    set sum 0.0
    foreach name $tiles {
        set sum [expr {$sum + [tile_clock_arrival [get_pins $name/clk] $corner]}]
    }
    expr {$sum / [llength $tiles]}
}
set spine_driver [$block findInst clk_trunk_tiles]
if {$spine_driver eq "NULL"} {
    utl::error FLW 949 "no clock spine driver clk_trunk_tiles"
}
set location [[$spine_driver findITerm A] getBBox]
# free the spine driver for the edit
set spine_input [[$spine_driver findITerm A] getNet]
set input_kept [$spine_input isDoNotTouch]
unset_dont_touch [get_cells clk_trunk_tiles]
$spine_input setDoNotTouch 0
for {set added 0} {$added < 8} {incr added} {
    set late [expr {$target - [tiles_mean_arrival $tiles $corner] - $added * $::env(PEA_SPINE_WIRE_NS)}]
    if {$late < 0.06} break
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clk_trunk_tiles/A] \
        -location [list [expr {[$location xMin] / 1000.0}] [expr {[$location yMin] / 1000.0 - 4.0}]] \
        -buffer_name tile_spine_delay -net_name tile_spine_delay
}
set_dont_touch [get_cells clk_trunk_tiles]
$spine_input setDoNotTouch $input_kept
foreach name $tiles {
    utl::info FLW 945 [format "%s: clock pin at %.3f ns" $name [tile_clock_arrival [get_pins $name/clk] $corner]]
}
utl::info FLW 950 [format "tile spine %.3f ns from its target, %d buffers added" $late $added]
