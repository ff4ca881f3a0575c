# Switch links between tiles kept from repairs
set links 0
foreach net [[ord::get_db_block] getNets] {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [llength [$net getBTerms]]} continue
    lassign $pins first second
    if {[[[$first getInst] getMaster] getName] eq "pea_tile" && [[[$second getInst] getMaster] getName] eq "pea_tile"
        && [$first getInst] ne [$second getInst]} {
        # A repair buffer would stand in the feeder band and pull the link
        # down over the tiles and back.
        $net setDoNotTouch 1
        incr links
    }
}
if {!$links} {
    utl::error FLW 918 "no switch link found between tiles"
}
utl::info FLW 917 "$links switch links between tiles kept as single wires"
