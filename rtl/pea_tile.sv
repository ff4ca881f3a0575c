// Tile of the array: one PE for each row of the mesh, the receive muxes that
// pick each PE's switch input, and the broadcast register. The whole tile
// sits behind a root clock gate that opens for an issued operation and stays
// open while any operation is in flight.
module pea_tile
  import pea_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                       scan_out,
  input  logic [3*PES_PER_TILE-1:0]        cfg_source,
  input  logic [PES_PER_TILE-1:0]          cfg_enable,
  input  logic [PES_PER_TILE-1:0]          cfg_emit,
  input  logic                             issue_mac,
  input  logic                             issue_cload,
  input  logic [2:0]                       issue_entry,
  input  logic [1:0]                       issue_source,
  input  logic [1:0]                       issue_send,
  input  logic                             issue_emit,
  input  logic [PES_PER_TILE-1:0]          issue_rows,
  input  logic [SAMPLE_W*PES_PER_TILE-1:0] feed_sample,
  input  logic [SAMPLE_W-1:0]              feed_coef,
  input  logic [SAMPLE_W-1:0]              feed_bcast,
  input  logic [SWITCH_W*PES_PER_TILE-1:0] sw_w_in,
  input  logic [SWITCH_W*PES_PER_TILE-1:0] sw_e_in,
  output logic [SWITCH_W*PES_PER_TILE-1:0] sw_w_out,
  output logic [SWITCH_W*PES_PER_TILE-1:0] sw_e_out,
  output logic [PES_PER_TILE-1:0]          res_valid,
  output logic [SAMPLE_W*PES_PER_TILE-1:0] res_data
);

  localparam int HALF_W = SAMPLE_W / 2;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // local reset
  logic reset_q;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign local_rst_n = reset_q | scan_mode;

  // operation issued at the last edge
  logic issued;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue_mac | issue_cload;
    end
  end

  // root gate
  logic [PES_PER_TILE-1:0] pe_busy;
  logic root_enable;
  logic tile_clk;

  // The root gate and the gates above reset registers stay open during reset,
  // so that those registers also clear where the reset net never falls, as in
  // a simulation from a random start.
  assign root_enable = issue_mac | issue_cload | issued | (|pe_busy) | ~local_rst_n;

  pea_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // broadcast word, taken at M
  logic bcast_clk;
  logic [SAMPLE_W-1:0] bcast_q;
  logic [ACC_W-1:0] bcast_re;
  logic [ACC_W-1:0] bcast_im;
  logic [SWITCH_W-1:0] broadcast;

  pea_clock_gate u_bcast_gate (
    .clk         (tile_clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_q <= feed_bcast;
  end

  // accumulator scale, Q1.15 times 2^15
  assign bcast_re = {{(ACC_W - 2 * HALF_W + 1){bcast_q[SAMPLE_W-1]}}, bcast_q[SAMPLE_W-1:HALF_W], {(HALF_W - 1){1'b0}}};
  assign bcast_im = {{(ACC_W - 2 * HALF_W + 1){bcast_q[HALF_W-1]}}, bcast_q[HALF_W-1:0], {(HALF_W - 1){1'b0}}};
  assign broadcast = {bcast_re, bcast_im};

  // PEs and receive muxes
  logic [PES_PER_TILE-1:0] exec_valid;
  logic [SWITCH_W-1:0] switch_east [PES_PER_TILE];
  logic [SWITCH_W-1:0] switch_west [PES_PER_TILE];

  for (genvar row = 0; row < PES_PER_TILE; row++) begin : g_row
    logic [2:0] receive_code;
    logic [SWITCH_W-1:0] north;
    logic [SWITCH_W-1:0] south;
    logic [SWITCH_W-1:0] received;

    if (row == 0) begin : g_north_edge
      assign north = '0;
    end else begin : g_north
      assign north = switch_west[row-1];
    end

    if (row == PES_PER_TILE - 1) begin : g_south_edge
      assign south = '0;
    end else begin : g_south
      assign south = switch_west[row+1];
    end

    // The source code is decoded into local one-hot selects, so that the
    // decode and its fan-out stay off the switch path. The configuration
    // changes only while the array is drained, so the extra edge is never seen.
    logic select_north;
    logic select_south;
    logic select_east;
    logic select_west;
    logic select_bcast;

    assign receive_code = cfg_source[3*row +: 3];

    always_ff @(posedge clk) begin
      select_north <= receive_code == RX_NORTH;
      select_south <= receive_code == RX_SOUTH;
      select_east <= receive_code == RX_EAST;
      select_west <= receive_code == RX_WEST;
      select_bcast <= receive_code == RX_BCAST;
    end

    // receive mux, zero for the unused codes
    assign received = ({SWITCH_W{select_north}} & north)
                    | ({SWITCH_W{select_south}} & south)
                    | ({SWITCH_W{select_east}} & sw_e_in[SWITCH_W*row +: SWITCH_W])
                    | ({SWITCH_W{select_west}} & sw_w_in[SWITCH_W*row +: SWITCH_W])
                    | ({SWITCH_W{select_bcast}} & broadcast);

    pea_pe u_pe (
      .clk          (clk),
      .tile_clk     (tile_clk),
      .rst_n        (local_rst_n),
      .scan_en      (scan_en),
      .enable       (cfg_enable[row]),
      .emit_enable  (cfg_emit[row]),
      .issue_mac    (issue_mac),
      .issue_cload  (issue_cload),
      .issue_entry  (issue_entry),
      .issue_source (issue_source),
      .issue_send   (issue_send),
      .issue_emit   (issue_emit),
      .cload_select (issue_rows[row]),
      .sample       (feed_sample[SAMPLE_W*row +: SAMPLE_W]),
      .coef         (feed_coef),
      .broadcast    (broadcast),
      .switch_in    (received),
      .switch_east  (switch_east[row]),
      .switch_west  (switch_west[row]),
      .exec_valid   (exec_valid[row]),
      .busy         (pe_busy[row]),
      .result_valid (res_valid[row]),
      .result       (res_data[SAMPLE_W*row +: SAMPLE_W])
    );

    assign sw_e_out[SWITCH_W*row +: SWITCH_W] = switch_east[row];
    assign sw_w_out[SWITCH_W*row +: SWITCH_W] = switch_west[row];
  end

  // Every enabled PE must hold its X-stage valid bit exactly one edge after
  // the issue, all on the same edge.
  always @(posedge clk) begin
    if (rst_n && reset_q && !scan_mode) begin
      for (int row = 0; row < PES_PER_TILE; row++) begin
        assert (exec_valid[row] == (issued & cfg_enable[row]))
          else $error("PE row %0d missed the execution edge", row);
      end
    end
  end

endmodule
