# The first spare flop's reset moves from its group's tie-low to the tie-high
0,/\.RESET_B(spare_\([0-9]*\)_lo)/s//.RESET_B(spare_\1_hi)/
s/sg13g2_tiehi spare_\([0-9]*\)_tiehi ();/sg13g2_tiehi spare_\1_tiehi (.L_HI(spare_\1_hi));/
