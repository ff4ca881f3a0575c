// Top level of the array: four tiles over four feeder slices, with the stream
// input at the west end, the operation port and the configuration ring at the
// centre and the stream output at the east end. Control signals that cross
// half the die between those units pass two relay registers on the way, all
// but the start of a coefficient block.
module pea_top
  import pea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // stream in
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // stream out
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // operation port
  input  logic [31:0] op_data,
  input  logic        op_valid,
  output logic        op_ready,

  // configuration ring
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,

  // scan chains are stitched during layout
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int LINK_W = PES_PER_TILE * SWITCH_W;

  logic                                rst_core_n;
  logic                                rst_ring_core_n;

  // configuration
  logic [CFG_W-1:0]                    config_word;
  logic                                config_load;
  logic                                config_request;
  logic                                config_wait;
  logic                                config_apply;

  // operation port to the slices
  logic                                decoded_mac;
  logic                                decoded_cload;
  logic                                decoded_read;
  logic                                decoded_shift;
  logic [2:0]                          decoded_entry;
  logic [1:0]                          decoded_source;
  logic [1:0]                          decoded_send;
  logic                                decoded_emit;
  logic                                decoded_last;
  logic [1:0]                          decoded_rows;
  logic                                decoded_bank;
  logic [7:0]                          decoded_address;
  logic                                decoded_half;
  logic [2:0]                          decoded_step;

  // bookkeeping events and their relays
  logic [1:0]                          bank_released;
  logic                                coef_grant;
  logic                                coef_begin;
  logic                                coef_request;
  logic                                fifo_credit;
  logic [1:0]                          bank_filled_east;
  logic                                coef_filled_east;
  logic [1:0][3:0]                     writer_relay;
  logic [1:0]                          request_relay;
  logic [1:0][3:0]                     east_relay;

  // sample bus, one stage per slice (index 0 leaves the stream input); the
  // stage after slice 3 only reports block ends
  logic [TILES:0]                      bus_valid;
  logic [TILES:0]                      bus_coef;
  logic [TILES:0]                      bus_bank;
  logic [TILES:0]                      bus_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0][3:0]                 bus_slices;
  logic [TILES:0][7:0]                 bus_address;
  logic [TILES:0][63:0]                bus_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // window chain (row 0 east, turning in slice 3, row 1 west), broadcast
  // operand and result train between slices
  logic [TILES-1:0][31:0]              chain_east;
  logic [TILES-1:1][31:0]              chain_west;
  logic [TILES-2:0][31:0]              bcast;
  logic [TILES:0][PES-1:0]             train_valid;
  logic [TILES:0][32*PES-1:0]          train_data;
  logic [TILES:0]                      train_last;

  // each slice's part of the configuration, row r of tile t being PE 4r + t
  logic [TILES-1:0][3*PES_PER_TILE-1:0]  slice_source;
  logic [TILES-1:0][PES_PER_TILE-1:0]    slice_enable;
  logic [TILES-1:0][PES_PER_TILE-1:0]    slice_emit;

  // tile pins
  logic [TILES-1:0][3*PES_PER_TILE-1:0]  cfg_source;
  logic [TILES-1:0][PES_PER_TILE-1:0]    cfg_enable;
  logic [TILES-1:0][PES_PER_TILE-1:0]    cfg_emit;
  logic [TILES-1:0]                    issue_mac;
  logic [TILES-1:0]                    issue_cload;
  logic [TILES-1:0][2:0]               issue_entry;
  logic [TILES-1:0][1:0]               issue_source;
  logic [TILES-1:0][1:0]               issue_send;
  logic [TILES-1:0]                    issue_emit;
  logic [TILES-1:0][PES_PER_TILE-1:0]    issue_rows;
  logic [TILES-1:0][32*PES_PER_TILE-1:0] feed_sample;
  logic [TILES-1:0][31:0]              feed_coef;
  logic [TILES-1:0][31:0]              feed_bcast;
  logic [TILES-1:0][PES_PER_TILE-1:0]    res_valid;
  logic [TILES-1:0][32*PES_PER_TILE-1:0] res_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][LINK_W-1:0]            sw_east;
  logic [TILES-1:0][LINK_W-1:0]            sw_west;
  logic [31:0]                         chain_end;
  logic [31:0]                         bcast_end;
  logic [TILES-1:0][1:0]               tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // reset synchronizers
  pea_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  pea_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_ring_core_n)
  );

  // configuration ring, centre
  pea_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_core_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .config_word    (config_word),
    .config_load    (config_load),
    .config_request (config_request),
    .config_wait    (config_wait),
    .config_apply   (config_apply)
  );

  // operation port, centre
  pea_op_port u_op_port (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .op_data         (op_data),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .config_word     (config_word),
    .config_request  (config_request),
    .config_wait     (config_wait),
    .config_apply    (config_apply),
    .bank_filled     (east_relay[1][1:0]),
    .bank_released   (bank_released),
    .coef_begin      (coef_begin),
    .coef_request    (request_relay[1]),
    .coef_grant      (coef_grant),
    .coef_filled     (east_relay[1][2]),
    .fifo_credit     (east_relay[1][3]),
    .decoded_mac     (decoded_mac),
    .decoded_cload   (decoded_cload),
    .decoded_read    (decoded_read),
    .decoded_shift   (decoded_shift),
    .decoded_entry   (decoded_entry),
    .decoded_source  (decoded_source),
    .decoded_send    (decoded_send),
    .decoded_emit    (decoded_emit),
    .decoded_last    (decoded_last),
    .decoded_rows    (decoded_rows),
    .decoded_bank    (decoded_bank),
    .decoded_address (decoded_address),
    .decoded_half    (decoded_half),
    .decoded_step    (decoded_step)
  );

  // stream input, west end
  pea_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .distribution  (writer_relay[1][3]),
    .bank_released (writer_relay[1][1:0]),
    .coef_begin    (coef_begin),
    .coef_request  (coef_request),
    .coef_grant    (writer_relay[1][2]),
    .bus_valid     (bus_valid[0]),
    .bus_coef      (bus_coef[0]),
    .bus_bank      (bus_bank[0]),
    .bus_slices    (bus_slices[0]),
    .bus_address   (bus_address[0]),
    .bus_data      (bus_data[0]),
    .bus_end       (bus_end[0])
  );

  // stream output, east end
  pea_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .train_valid   (train_valid[TILES]),
    .train_data    (train_data[TILES]),
    .train_last    (train_last[TILES]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .fifo_credit   (fifo_credit)
  );

  // block ends seen after the last slice has written
  assign bank_filled_east[0] = bus_valid[TILES] & bus_end[TILES] & ~bus_coef[TILES] & ~bus_bank[TILES];
  assign bank_filled_east[1] = bus_valid[TILES] & bus_end[TILES] & ~bus_coef[TILES] & bus_bank[TILES];
  assign coef_filled_east = bus_valid[TILES] & bus_end[TILES] & bus_coef[TILES];

  // Relays between the centre and the ends. The start of a coefficient block
  // goes to the port without them, because op_ready must fall on the edge
  // after the block's first beat.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_relay <= '0;
      request_relay <= '0;
      east_relay <= '0;
    end else begin
      writer_relay[0] <= {config_word[C_DIST], coef_grant, bank_released};
      writer_relay[1] <= writer_relay[0];
      request_relay[0] <= coef_request;
      request_relay[1] <= request_relay[0];
      east_relay[0] <= {fifo_credit, coef_filled_east, bank_filled_east};
      east_relay[1] <= east_relay[0];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_slice_config
    for (genvar r = 0; r < PES_PER_TILE; r++) begin : g_row
      assign slice_source[t][3*r +: 3] = config_word[C_SOURCE + 3*(TILES*r + t) +: 3];
      assign slice_enable[t][r] = config_word[C_ENABLE + TILES*r + t];
      assign slice_emit[t][r] = config_word[C_EMIT + TILES*r + t];
    end
  end

  assign train_valid[0] = '0;
  assign train_data[0] = '0;
  assign train_last[0] = 1'b0;

  // feeder slices, west to east
  pea_slice #(
    .INDEX (0)
  ) u_slice0 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .config_load     (config_load),
    .config_mode     (config_word[C_MODE]),
    .config_taps     (config_word[C_TAPS +: 3]),
    .config_enable   (slice_enable[0]),
    .config_emit     (slice_emit[0]),
    .config_source   (slice_source[0]),
    .decoded_mac     (decoded_mac),
    .decoded_cload   (decoded_cload),
    .decoded_read    (decoded_read),
    .decoded_shift   (decoded_shift),
    .decoded_entry   (decoded_entry),
    .decoded_source  (decoded_source),
    .decoded_send    (decoded_send),
    .decoded_emit    (decoded_emit),
    .decoded_last    (decoded_last),
    .decoded_rows    (decoded_rows),
    .decoded_bank    (decoded_bank),
    .decoded_address (decoded_address),
    .decoded_half    (decoded_half),
    .decoded_step    (decoded_step),
    .bus_in_valid    (bus_valid[0]),
    .bus_in_coef     (bus_coef[0]),
    .bus_in_bank     (bus_bank[0]),
    .bus_in_slices   (bus_slices[0]),
    .bus_in_address  (bus_address[0]),
    .bus_in_data     (bus_data[0]),
    .bus_in_end      (bus_end[0]),
    .bus_out_valid   (bus_valid[1]),
    .bus_out_coef    (bus_coef[1]),
    .bus_out_bank    (bus_bank[1]),
    .bus_out_slices  (bus_slices[1]),
    .bus_out_address (bus_address[1]),
    .bus_out_data    (bus_data[1]),
    .bus_out_end     (bus_end[1]),
    .chain_west_in   (32'd0),
    .bcast_in        (32'd0),
    .train_in_valid  (train_valid[0]),
    .train_in_data   (train_data[0]),
    .train_in_last   (train_last[0]),
    .chain_east_out  (chain_east[0]),
    .chain_east_in   (chain_west[1]),
    .chain_west_out  (chain_end),
    .bcast_out       (bcast[0]),
    .train_out_valid (train_valid[1]),
    .train_out_data  (train_data[1]),
    .train_out_last  (train_last[1]),
    .cfg_source      (cfg_source[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_emit        (cfg_emit[0]),
    .issue_mac       (issue_mac[0]),
    .issue_cload     (issue_cload[0]),
    .issue_entry     (issue_entry[0]),
    .issue_source    (issue_source[0]),
    .issue_send      (issue_send[0]),
    .issue_emit      (issue_emit[0]),
    .issue_rows      (issue_rows[0]),
    .feed_sample     (feed_sample[0]),
    .feed_coef       (feed_coef[0]),
    .feed_bcast      (feed_bcast[0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0])
  );

  pea_slice #(
    .INDEX (1)
  ) u_slice1 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .config_load     (config_load),
    .config_mode     (config_word[C_MODE]),
    .config_taps     (config_word[C_TAPS +: 3]),
    .config_enable   (slice_enable[1]),
    .config_emit     (slice_emit[1]),
    .config_source   (slice_source[1]),
    .decoded_mac     (decoded_mac),
    .decoded_cload   (decoded_cload),
    .decoded_read    (decoded_read),
    .decoded_shift   (decoded_shift),
    .decoded_entry   (decoded_entry),
    .decoded_source  (decoded_source),
    .decoded_send    (decoded_send),
    .decoded_emit    (decoded_emit),
    .decoded_last    (decoded_last),
    .decoded_rows    (decoded_rows),
    .decoded_bank    (decoded_bank),
    .decoded_address (decoded_address),
    .decoded_half    (decoded_half),
    .decoded_step    (decoded_step),
    .bus_in_valid    (bus_valid[1]),
    .bus_in_coef     (bus_coef[1]),
    .bus_in_bank     (bus_bank[1]),
    .bus_in_slices   (bus_slices[1]),
    .bus_in_address  (bus_address[1]),
    .bus_in_data     (bus_data[1]),
    .bus_in_end      (bus_end[1]),
    .bus_out_valid   (bus_valid[2]),
    .bus_out_coef    (bus_coef[2]),
    .bus_out_bank    (bus_bank[2]),
    .bus_out_slices  (bus_slices[2]),
    .bus_out_address (bus_address[2]),
    .bus_out_data    (bus_data[2]),
    .bus_out_end     (bus_end[2]),
    .chain_west_in   (chain_east[0]),
    .bcast_in        (bcast[0]),
    .train_in_valid  (train_valid[1]),
    .train_in_data   (train_data[1]),
    .train_in_last   (train_last[1]),
    .chain_east_out  (chain_east[1]),
    .chain_east_in   (chain_west[2]),
    .chain_west_out  (chain_west[1]),
    .bcast_out       (bcast[1]),
    .train_out_valid (train_valid[2]),
    .train_out_data  (train_data[2]),
    .train_out_last  (train_last[2]),
    .cfg_source      (cfg_source[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_emit        (cfg_emit[1]),
    .issue_mac       (issue_mac[1]),
    .issue_cload     (issue_cload[1]),
    .issue_entry     (issue_entry[1]),
    .issue_source    (issue_source[1]),
    .issue_send      (issue_send[1]),
    .issue_emit      (issue_emit[1]),
    .issue_rows      (issue_rows[1]),
    .feed_sample     (feed_sample[1]),
    .feed_coef       (feed_coef[1]),
    .feed_bcast      (feed_bcast[1]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1])
  );

  pea_slice #(
    .INDEX (2)
  ) u_slice2 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .config_load     (config_load),
    .config_mode     (config_word[C_MODE]),
    .config_taps     (config_word[C_TAPS +: 3]),
    .config_enable   (slice_enable[2]),
    .config_emit     (slice_emit[2]),
    .config_source   (slice_source[2]),
    .decoded_mac     (decoded_mac),
    .decoded_cload   (decoded_cload),
    .decoded_read    (decoded_read),
    .decoded_shift   (decoded_shift),
    .decoded_entry   (decoded_entry),
    .decoded_source  (decoded_source),
    .decoded_send    (decoded_send),
    .decoded_emit    (decoded_emit),
    .decoded_last    (decoded_last),
    .decoded_rows    (decoded_rows),
    .decoded_bank    (decoded_bank),
    .decoded_address (decoded_address),
    .decoded_half    (decoded_half),
    .decoded_step    (decoded_step),
    .bus_in_valid    (bus_valid[2]),
    .bus_in_coef     (bus_coef[2]),
    .bus_in_bank     (bus_bank[2]),
    .bus_in_slices   (bus_slices[2]),
    .bus_in_address  (bus_address[2]),
    .bus_in_data     (bus_data[2]),
    .bus_in_end      (bus_end[2]),
    .bus_out_valid   (bus_valid[3]),
    .bus_out_coef    (bus_coef[3]),
    .bus_out_bank    (bus_bank[3]),
    .bus_out_slices  (bus_slices[3]),
    .bus_out_address (bus_address[3]),
    .bus_out_data    (bus_data[3]),
    .bus_out_end     (bus_end[3]),
    .chain_west_in   (chain_east[1]),
    .bcast_in        (bcast[1]),
    .train_in_valid  (train_valid[2]),
    .train_in_data   (train_data[2]),
    .train_in_last   (train_last[2]),
    .chain_east_out  (chain_east[2]),
    .chain_east_in   (chain_west[3]),
    .chain_west_out  (chain_west[2]),
    .bcast_out       (bcast[2]),
    .train_out_valid (train_valid[3]),
    .train_out_data  (train_data[3]),
    .train_out_last  (train_last[3]),
    .cfg_source      (cfg_source[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_emit        (cfg_emit[2]),
    .issue_mac       (issue_mac[2]),
    .issue_cload     (issue_cload[2]),
    .issue_entry     (issue_entry[2]),
    .issue_source    (issue_source[2]),
    .issue_send      (issue_send[2]),
    .issue_emit      (issue_emit[2]),
    .issue_rows      (issue_rows[2]),
    .feed_sample     (feed_sample[2]),
    .feed_coef       (feed_coef[2]),
    .feed_bcast      (feed_bcast[2]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2])
  );

  pea_slice #(
    .INDEX (3)
  ) u_slice3 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .config_load     (config_load),
    .config_mode     (config_word[C_MODE]),
    .config_taps     (config_word[C_TAPS +: 3]),
    .config_enable   (slice_enable[3]),
    .config_emit     (slice_emit[3]),
    .config_source   (slice_source[3]),
    .decoded_mac     (decoded_mac),
    .decoded_cload   (decoded_cload),
    .decoded_read    (decoded_read),
    .decoded_shift   (decoded_shift),
    .decoded_entry   (decoded_entry),
    .decoded_source  (decoded_source),
    .decoded_send    (decoded_send),
    .decoded_emit    (decoded_emit),
    .decoded_last    (decoded_last),
    .decoded_rows    (decoded_rows),
    .decoded_bank    (decoded_bank),
    .decoded_address (decoded_address),
    .decoded_half    (decoded_half),
    .decoded_step    (decoded_step),
    .bus_in_valid    (bus_valid[3]),
    .bus_in_coef     (bus_coef[3]),
    .bus_in_bank     (bus_bank[3]),
    .bus_in_slices   (bus_slices[3]),
    .bus_in_address  (bus_address[3]),
    .bus_in_data     (bus_data[3]),
    .bus_in_end      (bus_end[3]),
    .bus_out_valid   (bus_valid[4]),
    .bus_out_coef    (bus_coef[4]),
    .bus_out_bank    (bus_bank[4]),
    .bus_out_slices  (bus_slices[4]),
    .bus_out_address (bus_address[4]),
    .bus_out_data    (bus_data[4]),
    .bus_out_end     (bus_end[4]),
    .chain_west_in   (chain_east[2]),
    .bcast_in        (bcast[2]),
    .train_in_valid  (train_valid[3]),
    .train_in_data   (train_data[3]),
    .train_in_last   (train_last[3]),
    .chain_east_out  (chain_east[3]),
    .chain_east_in   (chain_east[3]),
    .chain_west_out  (chain_west[3]),
    .bcast_out       (bcast_end),
    .train_out_valid (train_valid[4]),
    .train_out_data  (train_data[4]),
    .train_out_last  (train_last[4]),
    .cfg_source      (cfg_source[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_emit        (cfg_emit[3]),
    .issue_mac       (issue_mac[3]),
    .issue_cload     (issue_cload[3]),
    .issue_entry     (issue_entry[3]),
    .issue_source    (issue_source[3]),
    .issue_send      (issue_send[3]),
    .issue_emit      (issue_emit[3]),
    .issue_rows      (issue_rows[3]),
    .feed_sample     (feed_sample[3]),
    .feed_coef       (feed_coef[3]),
    .feed_bcast      (feed_bcast[3]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3])
  );

  // tiles, west to east; the switch links of the outer edges read zero
  pea_tile u_tile0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (tile_scan_out[0]),
    .cfg_source   (cfg_source[0]),
    .cfg_enable   (cfg_enable[0]),
    .cfg_emit     (cfg_emit[0]),
    .issue_mac    (issue_mac[0]),
    .issue_cload  (issue_cload[0]),
    .issue_entry  (issue_entry[0]),
    .issue_source (issue_source[0]),
    .issue_send   (issue_send[0]),
    .issue_emit   (issue_emit[0]),
    .issue_rows   (issue_rows[0]),
    .feed_sample  (feed_sample[0]),
    .feed_coef    (feed_coef[0]),
    .feed_bcast   (feed_bcast[0]),
    .sw_w_in      ('0),
    .sw_e_in      (sw_west[1]),
    .sw_w_out     (sw_west[0]),
    .sw_e_out     (sw_east[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0])
  );

  pea_tile u_tile1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (tile_scan_out[1]),
    .cfg_source   (cfg_source[1]),
    .cfg_enable   (cfg_enable[1]),
    .cfg_emit     (cfg_emit[1]),
    .issue_mac    (issue_mac[1]),
    .issue_cload  (issue_cload[1]),
    .issue_entry  (issue_entry[1]),
    .issue_source (issue_source[1]),
    .issue_send   (issue_send[1]),
    .issue_emit   (issue_emit[1]),
    .issue_rows   (issue_rows[1]),
    .feed_sample  (feed_sample[1]),
    .feed_coef    (feed_coef[1]),
    .feed_bcast   (feed_bcast[1]),
    .sw_w_in      (sw_east[0]),
    .sw_e_in      (sw_west[2]),
    .sw_w_out     (sw_west[1]),
    .sw_e_out     (sw_east[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1])
  );

  pea_tile u_tile2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (tile_scan_out[2]),
    .cfg_source   (cfg_source[2]),
    .cfg_enable   (cfg_enable[2]),
    .cfg_emit     (cfg_emit[2]),
    .issue_mac    (issue_mac[2]),
    .issue_cload  (issue_cload[2]),
    .issue_entry  (issue_entry[2]),
    .issue_source (issue_source[2]),
    .issue_send   (issue_send[2]),
    .issue_emit   (issue_emit[2]),
    .issue_rows   (issue_rows[2]),
    .feed_sample  (feed_sample[2]),
    .feed_coef    (feed_coef[2]),
    .feed_bcast   (feed_bcast[2]),
    .sw_w_in      (sw_east[1]),
    .sw_e_in      (sw_west[3]),
    .sw_w_out     (sw_west[2]),
    .sw_e_out     (sw_east[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2])
  );

  pea_tile u_tile3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (2'b00),
    .scan_out     (tile_scan_out[3]),
    .cfg_source   (cfg_source[3]),
    .cfg_enable   (cfg_enable[3]),
    .cfg_emit     (cfg_emit[3]),
    .issue_mac    (issue_mac[3]),
    .issue_cload  (issue_cload[3]),
    .issue_entry  (issue_entry[3]),
    .issue_source (issue_source[3]),
    .issue_send   (issue_send[3]),
    .issue_emit   (issue_emit[3]),
    .issue_rows   (issue_rows[3]),
    .feed_sample  (feed_sample[3]),
    .feed_coef    (feed_coef[3]),
    .feed_bcast   (feed_bcast[3]),
    .sw_w_in      (sw_east[2]),
    .sw_e_in      ('0),
    .sw_w_out     (sw_west[3]),
    .sw_e_out     (sw_east[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3])
  );

`ifndef SYNTHESIS
  // Every accepted MAC and CLOAD reaches the issue pins of all four tiles on
  // edge 4 after its acceptance, and nothing else does.
  logic [4:0] accepted_mac;
  logic [4:0] accepted_cload;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accepted_mac <= '0;
      accepted_cload <= '0;
    end else begin
      accepted_mac <= {accepted_mac[3:0], op_valid & op_ready & (op_data[31:29] == OP_MAC)};
      accepted_cload <= {accepted_cload[3:0], op_valid & op_ready & (op_data[31:29] == OP_CLOAD)};
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (rst_core_n) begin
      for (int t = 0; t < TILES; t++) begin
        assert (issue_mac[t] == accepted_mac[4])
          else $error("tile %0d: issue_mac %0b, expected %0b", t, issue_mac[t], accepted_mac[4]);
        assert (issue_cload[t] == accepted_cload[4])
          else $error("tile %0d: issue_cload %0b, expected %0b", t, issue_cload[t], accepted_cload[4]);
      end
    end
  end
`endif

endmodule
