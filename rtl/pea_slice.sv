// Feeder slice under one tile. It holds the tile's two sample banks and its
// coefficient bank, writes them from the sample bus, reads them for the decoded
// operations and drives the tile's issue, feed and configuration pins from
// registers. In systolic mode it also holds the sample windows of its two
// chain positions, and on the way back it adds the tile's results to the
// result train that runs east to the output FIFO.
module pea_slice
  import pea_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // this slice's part of the active configuration
  input  logic              config_load,
  input  logic              config_mode,
  input  logic [2:0]        config_taps,
  input  logic [PES_PER_TILE-1:0]   config_enable,
  input  logic [PES_PER_TILE-1:0]   config_emit,
  input  logic [3*PES_PER_TILE-1:0] config_source,

  // decoded operation
  input  logic              decoded_mac,
  input  logic              decoded_cload,
  input  logic              decoded_read,
  input  logic              decoded_shift,
  input  logic [2:0]        decoded_entry,
  input  logic [1:0]        decoded_source,
  input  logic [1:0]        decoded_send,
  input  logic              decoded_emit,
  input  logic [1:0]        decoded_rows,
  input  logic              decoded_bank,
  input  logic [7:0]        decoded_address,
  input  logic              decoded_half,
  input  logic [2:0]        decoded_step,

  // sample bus, west to east
  input  logic              bus_in_valid,
  input  logic              bus_in_coef,
  input  logic              bus_in_bank,
  input  logic [3:0]        bus_in_slices,
  input  logic [7:0]        bus_in_address,
  input  logic [63:0]       bus_in_data,
  input  logic              bus_in_end,
  output logic              bus_out_valid,
  output logic              bus_out_coef,
  output logic              bus_out_bank,
  output logic [3:0]        bus_out_slices,
  output logic [7:0]        bus_out_address,
  output logic [63:0]       bus_out_data,
  output logic              bus_out_end,

  // Slice 0 alone tracks the last flag and takes its chain and broadcast
  // inputs from its own bank, and the result train brings only the lanes of
  // the slices to the west.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              decoded_last,
  input  logic [31:0]       chain_west_in,
  input  logic [31:0]       bcast_in,
  input  logic [PES-1:0]    train_in_valid,
  input  logic [32*PES-1:0] train_in_data,
  input  logic              train_in_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // window chain: row 0 runs east, row 1 runs west
  output logic [31:0]       chain_east_out,
  // unused with one PE a tile
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       chain_east_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       chain_west_out,

  // broadcast operand and result train, west to east
  output logic [31:0]       bcast_out,
  output logic [PES-1:0]    train_out_valid,
  output logic [32*PES-1:0] train_out_data,
  output logic              train_out_last,

  // tile pins
  output logic [3*PES_PER_TILE-1:0]  cfg_source,
  output logic [PES_PER_TILE-1:0]    cfg_enable,
  output logic [PES_PER_TILE-1:0]    cfg_emit,
  output logic              issue_mac,
  output logic              issue_cload,
  output logic [2:0]        issue_entry,
  output logic [1:0]        issue_source,
  output logic [1:0]        issue_send,
  output logic              issue_emit,
  output logic [PES_PER_TILE-1:0]    issue_rows,
  output logic [32*PES_PER_TILE-1:0] feed_sample,
  output logic [31:0]       feed_coef,
  output logic [31:0]       feed_bcast,
  input  logic [PES_PER_TILE-1:0]    res_valid,
  input  logic [32*PES_PER_TILE-1:0] res_data
);

  localparam int WINDOW = ENTRIES + 1;

  logic        clk_config;
  logic        mode;
  logic [2:0]  taps;

  logic        clk_bus;
  logic        write_here;
  logic [1:0]  sample_write;
  logic [1:0]  sample_read;
  logic        coef_write;
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;
  logic [31:0] coef_dout;

  logic        stage2_mac;
  logic        stage2_cload;
  logic        stage2_read;
  logic        stage2_shift;
  logic        clk_stage2;
  logic [2:0]  stage2_entry;
  logic [1:0]  stage2_source;
  logic [1:0]  stage2_send;
  logic        stage2_emit;
  logic [PES_PER_TILE-1:0] stage2_rows;
  logic        stage2_bank;
  logic [7:0]  stage2_address;
  logic        stage2_half;
  logic [2:0]  stage2_step;

  logic        stage3_mac;
  logic        stage3_cload;
  logic        stage3_read;
  logic        stage3_shift;
  logic        clk_stage3;
  logic [2:0]  stage3_entry;
  logic [1:0]  stage3_source;
  logic [1:0]  stage3_send;
  logic        stage3_emit;
  logic [PES_PER_TILE-1:0] stage3_rows;
  logic        stage3_bank;
  logic        stage3_half;
  logic [2:0]  stage3_step;

  logic        clk_issue;

  logic        clk_read0;
  logic        clk_read1;
  logic        clk_coef;
  logic        clk_recent;
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic        recent_bank;
  logic        recent_half;
  logic [63:0] recent_word;
  logic [31:0] recent_sample;
  logic        recent_bank_next;
  logic [2:0]  feed_choice;

  logic        clk_window;
  logic        clk_operand;
  logic [PES_PER_TILE-1:0][31:0]             row_in;
  logic [PES_PER_TILE-1:0][WINDOW-1:0][31:0] window;
  logic [PES_PER_TILE-1:0][WINDOW-1:0][31:0] shifted;
  logic [PES_PER_TILE-1:0][31:0]             operand;
  logic [ENTRIES-1:0][31:0]                  east_tail;

  logic        clk_bcast;
  logic [31:0] bcast_source;

  logic [PES_PER_TILE-1:0]    own_valid;
  logic [32*PES_PER_TILE-1:0] own_data;
  logic        train_load;
  logic        clk_train;

  // Configuration copy. It has no reset of its own, because config_load is
  // high during rst_n and loads the cleared configuration.
  pea_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    mode <= config_mode;
    taps <= config_taps;
    cfg_enable <= config_enable;
    cfg_emit <= config_emit;
    cfg_source <= config_source;
  end

  // Sample bus stage. The valid bit drives the coefficient bank's enables
  // and address select, so it resets on a clock edge, and a write that
  // rst_n cuts ends at the first edge after the reset asserts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_out_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid;
    end
  end

  pea_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_bus)
  );

  always_ff @(posedge clk_bus) begin
    bus_out_coef <= bus_in_coef;
    bus_out_bank <= bus_in_bank;
    bus_out_slices <= bus_in_slices;
    bus_out_address <= bus_in_address;
    bus_out_data <= bus_in_data;
    bus_out_end <= bus_in_end;
  end

  // slice register, edge 2; in systolic mode only slice 0 reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_mac <= 1'b0;
      stage2_read <= 1'b0;
      stage2_shift <= 1'b0;
    end else begin
      stage2_mac <= decoded_mac;
      stage2_read <= decoded_read & ((INDEX == 0) | ~mode);
      stage2_shift <= decoded_shift & mode;
    end
  end

  // the coefficient bank's read enable, reset on a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_cload <= 1'b0;
    end else begin
      stage2_cload <= decoded_cload;
    end
  end

  pea_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (decoded_mac | decoded_cload | decoded_read | decoded_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    stage2_entry <= decoded_entry;
    stage2_source <= decoded_source;
    stage2_send <= decoded_send;
    stage2_emit <= decoded_emit;
    stage2_rows <= decoded_rows[PES_PER_TILE-1:0];
    stage2_bank <= decoded_bank;
    stage2_address <= decoded_address;
    stage2_half <= decoded_half;
    stage2_step <= decoded_step;
  end

  // SRAM ports, shared by writer and reader, which never meet on one bank
  assign write_here = bus_out_valid & bus_out_slices[INDEX];
  assign sample_write[0] = write_here & ~bus_out_coef & ~bus_out_bank;
  assign sample_write[1] = write_here & ~bus_out_coef & bus_out_bank;
  assign sample_read[0] = stage2_read & ~stage2_bank;
  assign sample_read[1] = stage2_read & stage2_bank;
  assign coef_write = write_here & bus_out_coef;

  pea_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (sample_write[0] | sample_read[0]),
    .write      (sample_write[0]),
    .address    (sample_write[0] ? bus_out_address : stage2_address),
    .write_data (bus_out_data),
    .read_data  (bank0_dout)
  );

  pea_sram_256x32 u_coef (
    .clk        (clk),
    .enable     (coef_write | stage2_cload),
    .write      (coef_write),
    .address    (coef_write ? bus_out_address : stage2_address),
    .write_data (bus_out_data[31:0]),
    .read_data  (coef_dout)
  );

  pea_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (sample_write[1] | sample_read[1]),
    .write      (sample_write[1]),
    .address    (sample_write[1] ? bus_out_address : stage2_address),
    .write_data (bus_out_data),
    .read_data  (bank1_dout)
  );

  // Edge 3, the SRAMs take the address. These bits enable the coefficient
  // word, the issue fields, the read registers and the windows, so they
  // reset on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_mac <= 1'b0;
      stage3_cload <= 1'b0;
      stage3_read <= 1'b0;
      stage3_shift <= 1'b0;
    end else begin
      stage3_mac <= stage2_mac;
      stage3_cload <= stage2_cload;
      stage3_read <= stage2_read;
      stage3_shift <= stage2_shift;
    end
  end

  pea_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_mac | stage2_cload | stage2_read | stage2_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    stage3_entry <= stage2_entry;
    stage3_source <= stage2_source;
    stage3_send <= stage2_send;
    stage3_emit <= stage2_emit;
    stage3_rows <= stage2_rows;
    stage3_bank <= stage2_bank;
    stage3_half <= stage2_half;
    stage3_step <= stage2_step;
  end

  // read registers at the SRAM pins, edge 4
  pea_clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (stage3_read & ~stage3_bank),
    .test_enable (scan_en),
    .gated_clk   (clk_read0)
  );

  pea_clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (stage3_read & stage3_bank),
    .test_enable (scan_en),
    .gated_clk   (clk_read1)
  );

  pea_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (stage3_cload),
    .test_enable (scan_en),
    .gated_clk   (clk_coef)
  );

  always_ff @(posedge clk_read0) begin
    read_word0 <= bank0_dout;
  end

  always_ff @(posedge clk_read1) begin
    read_word1 <= bank1_dout;
  end

  always_ff @(posedge clk_coef) begin
    feed_coef <= coef_dout;
  end

  // which bank and half were read last
  pea_clock_gate u_gate_recent (
    .clk         (clk),
    .enable      (stage3_read),
    .test_enable (scan_en),
    .gated_clk   (clk_recent)
  );

  always_ff @(posedge clk_recent) begin
    recent_bank <= stage3_bank;
    recent_half <= stage3_half;
  end

  assign recent_word = recent_bank ? read_word1 : read_word0;
  assign recent_sample = recent_half ? recent_word[63:32] : recent_word[31:0];

  // sample windows of chain positions INDEX (row 0) and 7 - INDEX (row 1)
  assign row_in[0] = (INDEX == 0) ? recent_sample : chain_west_in;

  for (genvar r = 0; r < PES_PER_TILE; r++) begin : g_shift
    assign shifted[r] = {window[r][WINDOW-2:0], row_in[r]};
  end

  pea_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (stage3_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window <= shifted;
  end

  // entry T (taps + 1) leaves for the next chain position
  assign east_tail = window[0][WINDOW-1:1];
  assign chain_east_out = east_tail[taps];

  // row 1, which runs west, only with two PEs a tile
  if (PES_PER_TILE > 1) begin : g_west_row
    logic [ENTRIES-1:0][31:0] west_tail;

    assign row_in[1] = chain_east_in;
    assign west_tail = window[1][WINDOW-1:1];
    assign chain_west_out = west_tail[taps];
  end else begin : g_west_row
    assign chain_west_out = '0;
  end

  // systolic operand, entry step after the operation's own shift
  pea_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (stage3_mac & mode),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  for (genvar r = 0; r < PES_PER_TILE; r++) begin : g_operand
    always_ff @(posedge clk_operand) begin
      if (stage3_shift) begin
        operand[r] <= shifted[r][stage3_step];
      end else begin
        operand[r] <= window[r][stage3_step];
      end
    end
  end

  // Sample operand: read register halves in SIMD, windows in systolic mode.
  // The choice is kept one-hot in a register, so that only one gate level
  // lies between the operand registers and the tile pins.
  assign recent_bank_next = stage3_read ? stage3_bank : recent_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_choice <= '0;
    end else begin
      feed_choice <= {mode, ~mode & recent_bank_next, ~mode & ~recent_bank_next};
    end
  end

  assign feed_sample = ({(32*PES_PER_TILE){feed_choice[0]}} & read_word0[32*PES_PER_TILE-1:0])
                     | ({(32*PES_PER_TILE){feed_choice[1]}} & read_word1[32*PES_PER_TILE-1:0])
                     | ({(32*PES_PER_TILE){feed_choice[2]}} & operand);

  // Issue registers, edge 4. issue_cload and issue_mac open the coefficient
  // files' gates in the tile, so they reset on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_mac <= 1'b0;
      issue_cload <= 1'b0;
    end else begin
      issue_mac <= stage3_mac;
      issue_cload <= stage3_cload;
    end
  end

  pea_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (stage3_mac | stage3_cload),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    issue_entry <= stage3_entry;
    issue_source <= stage3_source;
    issue_send <= stage3_send;
    issue_emit <= stage3_emit;
    issue_rows <= stage3_rows;
  end

  // Broadcast operand: slice 0's row-0 operand, registered in every slice on
  // edge 5. The wire from slice 0 to the registers further east spans the
  // feeder band in one cycle, because the tiles expect it one cycle after
  // the issue.
  assign bcast_source = (INDEX == 0) ? feed_sample[31:0] : bcast_in;
  assign bcast_out = bcast_source;

  pea_clock_gate u_gate_bcast (
    .clk         (clk),
    .enable      (issue_mac),
    .test_enable (scan_en),
    .gated_clk   (clk_bcast)
  );

  always_ff @(posedge clk_bcast) begin
    feed_bcast <= bcast_source;
  end

  // Results of this tile wait INDEX cycles, so that every lane of one
  // operation joins the train on the same cycle.
  if (INDEX == 0) begin : g_own
    assign own_valid = res_valid;
    assign own_data = res_data;
  end else begin : g_own
    logic [INDEX-1:0][PES_PER_TILE-1:0]    delay_valid;
    logic [INDEX-1:0][32*PES_PER_TILE-1:0] delay_data;
    logic                   delay_load;
    logic                   clk_delay;

    always_comb begin
      delay_load = |res_valid;
      for (int k = 0; k < INDEX - 1; k++) begin
        delay_load = delay_load | (|delay_valid[k]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid[0] <= res_valid;
        for (int k = 1; k < INDEX; k++) begin
          delay_valid[k] <= delay_valid[k-1];
        end
      end
    end

    pea_clock_gate u_gate_delay (
      .clk         (clk),
      .enable      (delay_load),
      .test_enable (scan_en),
      .gated_clk   (clk_delay)
    );

    always_ff @(posedge clk_delay) begin
      delay_data[0] <= res_data;
      for (int k = 1; k < INDEX; k++) begin
        delay_data[k] <= delay_data[k-1];
      end
    end

    assign own_valid = delay_valid[INDEX-1];
    assign own_data = delay_data[INDEX-1];
  end

  // result train stage, lanes of slices 0 to INDEX
  always_comb begin
    train_load = |own_valid;
    for (int n = 0; n < PES; n++) begin
      if ((n % TILES) < INDEX) begin
        train_load = train_load | train_in_valid[n];
      end
    end
  end

  pea_clock_gate u_gate_train (
    .clk         (clk),
    .enable      (train_load),
    .test_enable (scan_en),
    .gated_clk   (clk_train)
  );

  for (genvar n = 0; n < PES; n++) begin : g_lane
    localparam int COLUMN = n % TILES;
    localparam int ROW = n / TILES;

    if (COLUMN <= INDEX) begin : g_held
      logic        valid;
      logic [31:0] data;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else if (COLUMN == INDEX) begin
          valid <= own_valid[ROW];
        end else begin
          valid <= train_in_valid[n];
        end
      end

      always_ff @(posedge clk_train) begin
        if (COLUMN == INDEX) begin
          data <= own_data[32*ROW +: 32];
        end else begin
          data <= train_in_data[32*n +: 32];
        end
      end

      assign train_out_valid[n] = valid;
      assign train_out_data[32*n +: 32] = data;
    end else begin : g_empty
      assign train_out_valid[n] = 1'b0;
      assign train_out_data[32*n +: 32] = '0;
    end
  end

  // last flag of an emitting operation, from the decode to the train
  if (INDEX == 0) begin : g_last
    logic [6:0] last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_pipe <= '0;
        train_out_last <= 1'b0;
      end else begin
        last_pipe <= {last_pipe[5:0], decoded_mac & decoded_emit & decoded_last};
        train_out_last <= last_pipe[6];
      end
    end
  end else begin : g_last
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        train_out_last <= 1'b0;
      end else begin
        train_out_last <= train_in_last;
      end
    end
  end

`ifndef SYNTHESIS
  // writer and reader never share an SRAM on one edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(sample_write[0] && sample_read[0]))
        else $error("slice %0d: write and read of bank 0 on one edge", INDEX);
      assert (!(sample_write[1] && sample_read[1]))
        else $error("slice %0d: write and read of bank 1 on one edge", INDEX);
      assert (!(coef_write && stage2_cload))
        else $error("slice %0d: coefficient write during a coefficient load", INDEX);
    end
  end
`endif

endmodule
