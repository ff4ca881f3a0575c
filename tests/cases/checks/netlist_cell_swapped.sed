# The first two-input NAND of the top's netlist becomes a NOR, which the
# match against the proven netlist must find
0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
