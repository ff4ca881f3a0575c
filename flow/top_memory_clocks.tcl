# Memory clocks against their readers

# A late memory clock leaves the read path too little of the period, and one
# over 0.1 ns early eats into the address and data hold. A late memory moves
# one level up its tree, and an early one gets a buffer of its own. Where
# the level above is full, or the clock's slew is over 0.45 ns (the SRAM's
# limit is 0.6 ns less margin), the memory's own buffer is made stronger
# instead, since the tree repair can leave a one-drive buffer on the long
# wire to a memory.
set reserve 0.1
set slew_limit 0.45
set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8]
set corner [lindex $::env(CORNERS) 0]

# parasitics of changed clock nets, unless the caller set them
if {![info exists ::tree_refresh]} {
    set ::tree_refresh {estimate_parasitics -placement}
}

proc memory_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return $late
    }
    error "no rising clk at [get_full_name $pin]"
}

# mean arrival at the readers
proc reader_arrival {memory corner} {
    set times {}
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach sink [[$pin getNet] getITerms] {
            set clock_pin [[$sink getInst] findITerm CLK]
            if {[$sink isInputSignal] && $clock_pin ne "NULL" && [[$sink getInst] findITerm Q] ne "NULL"} {
                lappend times [memory_arrival [get_pins [[$sink getInst] getName]/CLK] $corner]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# decaps under a buffer that grew
proc clear_decaps_under {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_decap_* [[$other getMaster] getName]]} continue
        set area [$other getBBox]
        if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax]
            && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
            odb::dbInst_destroy $other
        }
    }
}

set block [ord::get_db_block]
set moves 0
set memories [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pea_tile"} continue
    set inst
}]
foreach memory $memories {
    set name [$memory getName]
    set target [reader_arrival $memory $corner]
    for {set round 0} {$round < 4} {incr round} {
        set pin [get_pins $name/A_CLK]
        set early [expr {$target - [memory_arrival $pin $corner]}]
        set steep [expr {[get_property $pin slew_max] <= $slew_limit}]
        if {$early >= 0 && $early <= $reserve && $steep} break
        set clock_pin [$memory findITerm A_CLK]
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set input [$driver findITerm A]
        set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set full [expr {$parent eq "NULL" || [llength [$parent getITerms]] >= 8}]
        if {!$steep || ($early < 0 && $full)} {
            # stronger buffer
            if {![dict exists $stronger $master]} break
            $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
            clear_decaps_under $driver
        } elseif {$early < 0} {
            # one level up the tree
            if {![string match sg13g2_buf_* $master]} break
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $parent
            # drop an idle buffer and its net
            if {[llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
        } else {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
                -buffer_name [string map {. _} $name]_clock_delay -net_name [string map {. _} $name]_clock_delay
        }
        incr moves
        {*}$::tree_refresh
    }
    utl::info FLW 943 [format "%s: clock early by %.3f ns on its read registers, slew %.3f ns" $name \
        [expr {$target - [memory_arrival [get_pins $name/A_CLK] $corner]}] [get_property [get_pins $name/A_CLK] slew_max]]
}
utl::info FLW 944 "$moves changes to the memory clocks"

# operation port registers
source $::env(PEA_FLOW)/top_port_clocks.tcl
