// Scan shift through every chain of a pea_top netlist

`timescale 1ns / 1ps

module pea_scan_top_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift in phase; functional inputs rest at zero.
  pea_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_ring(clk),
    .rst_ring_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .op_data(32'd0),
    .op_valid(1'b0),
    .op_ready(),
    .ring_in(1'b0),
    .ring_out(),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  pea_scan_shift #(.CHAINS(CHAINS)) shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
