# Tile scan chains, north and south halves
source $::env(PEA_FLOW)/scan_chains.tcl

set block [ord::get_db_block]
set flops [scan_flops $block]
set ranked [lsort -real -index 0 [lmap inst $flops {list [lindex [scan_location $inst] 1] $inst}]]
set half [expr {[llength $ranked] / 2}]
set south [lmap entry [lrange $ranked 0 [expr {$half - 1}]] {lindex $entry 1}]
set north [lmap entry [lrange $ranked $half end] {lindex $entry 1}]

foreach chain {0 1} flops [list $north $south] {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$start eq "NULL"} {
        set start [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $start
    }
    set last [scan_link $block $start [scan_serpentine $flops 0]]
    scan_drive $block $last [[$block findBTerm "scan_out\[$chain\]"] getNet] scan_out_driver_$chain
    utl::info FLW 907 "scan chain $chain: [llength $flops] flops"
}
