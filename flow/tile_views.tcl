# Timing view and abstract of the routed tile
# Each corner runs alone because with several corners loaded every view
# takes the slow clock to output, which hides hold misses at the top.
set corner $::env(PEA_CORNER)
set platform $::env(PLATFORM_DIR)
set libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C}

read_liberty $platform/lib/[dict get $libraries $corner].lib
read_db $::env(PEA_ODB)
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
source $::env(PEA_FLOW)/corner_parasitics.tcl
scale_spef $::env(PEA_SPEF) $::env(PEA_OUT)/pea_tile_$corner.spef [dict get $corner_rc_scale $corner]
read_spef $::env(PEA_OUT)/pea_tile_$corner.spef

# The model keeps the tree delay from the clock pin, so the top can clock
# the pin early by the tile's latency.
write_timing_model -library_name pea_tile_$corner $::env(PEA_OUT)/pea_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(PEA_OUT)/pea_tile.lef
}

# tile insertion delay for the top's balancing
if {$corner eq "slow"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    set handle [open $::env(PEA_OUT)/pea_tile_latency_slow.txt w]
    puts $handle [format %.4f [expr {$total / $count}]]
    close $handle
}
