// Scan shift through both chains of a pea_tile netlist

`timescale 1ns / 1ps

module pea_scan_tile_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  pea_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_source(6'd0),
    .cfg_enable(2'd0),
    .cfg_emit(2'd0),
    .issue_mac(1'b0),
    .issue_cload(1'b0),
    .issue_entry(3'd0),
    .issue_source(2'd0),
    .issue_send(2'd0),
    .issue_emit(1'b0),
    .issue_rows(2'd0),
    .feed_sample(64'd0),
    .feed_coef(32'd0),
    .feed_bcast(32'd0),
    .sw_w_in(160'd0),
    .sw_e_in(160'd0),
    .sw_w_out(),
    .sw_e_out(),
    .res_valid(),
    .res_data()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  pea_scan_shift #(.CHAINS(CHAINS)) shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
