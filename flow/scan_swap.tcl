# Scan swap to mux-D twins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so it can't replace the master in place. We
# make it under the flop's name and move the nets over.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp]]
    if {$twin eq "NULL"} {
        utl::error FLW 903 "no scan twin for $name ($master_name)"
    }
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
}
utl::info FLW 904 "[llength $flops] flops swapped to scan flops"
