# Every spare flop goes from the netlist, as from a reader that skips
# cells with open outputs
/sg13g2_sdfrbpq_1 spare_/,/;$/d
