# Tile with spares: one input untied, one group gone, one spare renamed and
# one moved into a switch strip

foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)

set block [ord::get_db_block]
proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# spare_07_nand2_0/A off its tie net
[[spare spare_07_nand2_0] findITerm A] disconnect
puts "untied spare_07_nand2_0/A"

# group 12 taken out with its tie net
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_12_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no group 12"
}
odb::dbNet_destroy [$block findNet spare_12_lo]
puts "removed group 12 ($removed cells)"

# spare_03_xor2 without its prefix
[spare spare_03_xor2] rename eco_03_xor2
puts "renamed spare_03_xor2 to eco_03_xor2"

# spare_00_inv_0 into the strip switch_west_1, on an N row near group 00
set region [$block findRegion switch_west_1]
if {$region eq "NULL"} {
    error "no region switch_west_1"
}
set strip [lindex [$region getBoundaries] 0]
set site [[lindex [$block getRows] 0] getSite]
set inverter [spare spare_00_inv_0]
$inverter setPlacementStatus PLACED
$inverter setOrient R0
$inverter setLocation [expr {[$strip xMin] + 80 * [$site getWidth]}] [expr {[$strip yMin] + 14 * [$site getHeight]}]
puts "moved spare_00_inv_0 to [$inverter getLocation] in switch_west_1"

write_def $::env(PEA_BAD_DEF)
