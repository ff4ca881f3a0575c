// The ring never sees rst_ring_n, as when its reset is left unconnected

module pea_check_fault;

  initial force pea_reset_x_tb.dut.rst_ring_n = 1'b1;

endmodule
