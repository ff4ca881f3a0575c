# Compact top with one SRAM row turned and one south pin on the west edge

foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)

set block [ord::get_db_block]
set memories [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pea_tile"} continue
    set inst
}]

# lowest R0 row turned to MX on its own footprint
set row_y ""
foreach inst $memories {
    set y [[$inst getBBox] yMin]
    if {[$inst getOrient] eq "R0" && ($row_y eq "" || $y < $row_y)} {
        set row_y $y
    }
}
if {$row_y eq ""} {
    error "no SRAM in R0"
}
foreach inst $memories {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box yMin] != $row_y} continue
    set x [$box xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to MX at [$inst getLocation]"
}

# op_valid moved to the west edge, above the highest SRAM
set top 0
foreach inst $memories {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set y [format %.2f [expr {(round($top / double($dbu) / 0.42) + 20) * 0.42}]]
place_pin -pin_name op_valid -layer Metal3 -location [list 0 $y] -force_to_die_boundary
puts "moved op_valid to the west edge at y $y"

write_def $::env(PEA_BAD_DEF)
