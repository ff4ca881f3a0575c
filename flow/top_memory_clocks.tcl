# Memory clocks against their readers

# A late memory clock leaves the read path too little of the period, and one
# over 0.1 ns early eats into the address and data hold. A late memory moves
# one level up its tree, and an early one gets a buffer of its own.
set reserve 0.1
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
        if {$early >= 0 && $early <= $reserve} break
        set clock_pin [$memory findITerm A_CLK]
        if {$early < 0} {
            # one level up the tree
            set driver [[[$clock_pin getNet] getFirstOutput] getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set parent [[$driver findITerm A] getNet]
            if {[llength [$parent getITerms]] >= 8} break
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
    utl::info FLW 943 [format "%s: clock early by %.3f ns on its read registers" $name \
        [expr {$target - [memory_arrival [get_pins $name/A_CLK] $corner]}]]
}
utl::info FLW 944 "$moves changes to the memory clocks"

# operation port registers
source $::env(PEA_FLOW)/top_port_clocks.tcl
