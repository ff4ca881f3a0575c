# pea_slice writes and reads row 1 of a window-shaped array whatever
# PES_PER_TILE is
/^endmodule/i\
  logic [PES_PER_TILE-1:0][8:0][31:0] row_check;\
  logic [7:0][31:0] row_check_tail;\
  assign row_check[0] = '0;\
  assign row_check[1] = {9{chain_east_in}};\
  assign row_check_tail = row_check[1][8:1];
