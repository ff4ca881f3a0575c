// Tile 2's second scan input stuck at 0, which breaks top chain 5

module pea_check_fault;

  initial force pea_scan_top_tb.dut.u_tile2.scan_in[1] = 1'b0;

endmodule
