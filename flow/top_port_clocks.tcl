# Operation port registers at the mean clock arrival

# Port budgets count from the mean clock arrival and the operation port
# inputs leave little of the period, so an early register gets a delay
# buffer on its clock pin, one leaf net at a time.
# The routed database asks for a lag behind the mean (::port_clock_lag)
# because setup takes the capture clock's early arrival, 5% before the late
# one the budgets use.
set corner [lindex $::env(CORNERS) 0]
set lag [expr {[info exists ::port_clock_lag] ? $::port_clock_lag : -0.08}]
set mean [mean_clock_arrival clk $corner]

proc register_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return $late
    }
    error "no rising clk at [get_full_name $pin]"
}

set block [ord::get_db_block]
set leaves {}
foreach endpoint [get_fanout -from [get_ports {op_data[*] op_valid}] -endpoints_only -flat] {
    set inst [$block findInst [file dirname [get_full_name $endpoint]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    dict lappend leaves [[$clock_pin getNet] getName] [$inst getName]/CLK
}

set added 0
dict for {net pins} $leaves {
    set pins [lsort -unique $pins]
    set name [regsub -all {[^A-Za-z0-9_]+} [file dirname [lindex $pins 0]] _]port_delay
    for {set round 0} {$round < 4} {incr round} {
        set late [tcl::mathfunc::max {*}[lmap pin $pins {register_arrival [get_pins $pin] $corner}]]
        if {$late >= $mean + $lag} break
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name $name -net_name $name
        {*}$::tree_refresh
        incr added
    }
}
utl::info FLW 946 [format "%d delay buffers on the operation port's clock leaves (mean %.3f ns)" $added $mean]

# Every path into op_ready shares the last gate of its decode, and hold
# padding there (0.3 ns at the slow corner) lands on the longest path too.
# We keep the nets round that gate from the repairs, so hold buffers go on
# the short branches.
set kept 0
dict for {net pins} $leaves {
    foreach pin $pins {
        if {![string match u_op_port.op_ready* $pin]} continue
        set data [[$block findInst [file dirname $pin]] findITerm D]
        set driver [[[$data getNet] getFirstOutput] getInst]
        set nets [list [$data getNet]]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
        foreach held $nets {
            $held setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 947 "$kept nets at the end of op_ready's decode kept from the repairs"
