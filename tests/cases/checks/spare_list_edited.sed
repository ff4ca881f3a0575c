# The tile's spare_00_mux2 moves to x 100 um, the top's spare_10_nand2_1 is
# left out, and a tile spare is listed again as an instance of the top
/,tile$/s/^\(spare_00_mux2,sg13g2_mux2_1,\)[0-9.]*,/\1100.000,/
/^spare_10_nand2_1,.*,top$/d
$a\
u_tile0/spare_00_inv_0,sg13g2_inv_2,65.760,41.580,N,00,spare_00_lo,,top
