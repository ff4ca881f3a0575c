// Stream output at the east end. Every operation that arrives on the result
// train with at least one valid lane is written into an eight-entry vector
// FIFO, together with its number of results. The head vector moves into a
// working register, from which the packer takes results two a beat in lane
// order, holding an odd result for the next operation unless it ends a packet.
// Beats pass a two-entry staging buffer into the output register, so
// m_axis_tready only steers the last stage.
module pea_stream_out
  import pea_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // result train from slice 3
  input  logic [PES-1:0]    train_valid,
  input  logic [32*PES-1:0] train_data,
  input  logic              train_last,

  // stream port
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready,

  // one FIFO entry freed
  output logic              fifo_credit
);

  localparam int POINTER_W = $clog2(FIFO_OPS);
  localparam int COUNT_W = $clog2(PES) + 1;

  logic                                  fifo_write;
  logic                                  fifo_pop;
  logic [POINTER_W-1:0]                  write_pointer;
  logic [POINTER_W-1:0]                  read_pointer;
  logic [POINTER_W:0]                    fifo_count;
  wire  [FIFO_OPS-1:0][32*PES-1:0]       entry_data;
  wire  [FIFO_OPS-1:0][PES-1:0]          entry_mask;
  wire  [FIFO_OPS-1:0]                   entry_last;
  wire  [FIFO_OPS-1:0][COUNT_W-1:0]      entry_count;
  logic [COUNT_W-1:0]                    train_count;

  logic                                  clk_work;
  logic [32*PES-1:0]                     work_data;
  logic                                  work_last;
  logic [PES-1:0]                        remaining;
  logic [PES-1:0]                        remaining_next;
  logic [COUNT_W-1:0]                    left;
  logic [COUNT_W-1:0]                    left_next;
  logic [COUNT_W-1:0]                    left_load;
  logic                                  left_one;
  logic                                  left_two;
  logic                                  left_more;
  logic                                  left_any;
  logic                                  drain_ready;
  logic                                  empty_next;

  logic [PES-1:0]                        first;
  logic [PES-1:0]                        rest;
  logic [PES-1:0]                        second;
  logic [31:0]                           lane_first;
  logic [31:0]                           lane_second;
  logic [PES-1:0]                        consumed;
  logic [1:0]                            taken;
  logic                                  beat_valid;
  logic [63:0]                           beat_data;
  logic                                  beat_last;
  logic                                  hold;

  logic                                  pending_valid;
  logic                                  pending_next;
  logic [31:0]                           pending_word;
  logic                                  clk_pending;

  logic                                  room;
  logic                                  stage_write;
  logic                                  stage_read;
  logic [1:0]                            stage_count;
  wire  [1:0][63:0]                      stage_data;
  wire  [1:0]                            stage_last;
  logic                                  out_load;
  logic                                  clk_out;

  // vector FIFO
  assign fifo_write = |train_valid;

  always_comb begin
    train_count = '0;
    for (int n = 0; n < PES; n++) begin
      train_count = train_count + COUNT_W'(train_valid[n]);
    end
  end

  for (genvar e = 0; e < FIFO_OPS; e++) begin : g_entry
    logic              clk_entry;
    logic [32*PES-1:0] data;
    logic [PES-1:0]    mask;
    logic              last;
    logic [COUNT_W-1:0] count;

    pea_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == POINTER_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= train_data;
      mask <= train_valid;
      last <= train_last;
      count <= train_count;
    end

    assign entry_data[e] = data;
    assign entry_count[e] = count;
    assign entry_mask[e] = mask;
    assign entry_last[e] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      fifo_credit <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {{POINTER_W{1'b0}}, fifo_write} - {{POINTER_W{1'b0}}, fifo_pop};
      fifo_credit <= fifo_pop;
    end
  end

  // lowest two remaining lanes; they steer data only
  assign first = remaining & (~remaining + 1'b1);
  assign rest = remaining & ~first;
  assign second = rest & (~rest + 1'b1);

  always_comb begin
    lane_first = '0;
    lane_second = '0;
    for (int n = 0; n < PES; n++) begin
      if (first[n]) begin
        lane_first = lane_first | work_data[32*n +: 32];
      end
      if (second[n]) begin
        lane_second = lane_second | work_data[32*n +: 32];
      end
    end
  end

  // Packer. Whether one, two or more results are left is kept in flags, and
  // the beat's data is chosen by registers alone, so that the steering of the
  // 128 staging bits does not wait for the control below.
  assign room = stage_count != 2'd2;
  assign left_any = left_one | left_two | left_more;

  always_comb begin
    if (pending_valid) begin
      beat_data = {lane_first, pending_word};
    end else if (left_one) begin
      beat_data = {32'd0, lane_first};
    end else begin
      beat_data = {lane_second, lane_first};
    end
  end

  always_comb begin
    taken = 2'd0;
    beat_valid = 1'b0;
    beat_last = 1'b0;
    hold = 1'b0;
    if (room) begin
      if (pending_valid) begin
        if (left_any) begin
          taken = 2'd1;
          beat_valid = 1'b1;
          beat_last = work_last & left_one;
        end
      end else if (left_two | left_more) begin
        taken = 2'd2;
        beat_valid = 1'b1;
        beat_last = work_last & left_two;
      end else if (left_one) begin
        taken = 2'd1;
        if (work_last) begin
          beat_valid = 1'b1;
          beat_last = 1'b1;
        end else begin
          hold = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (taken)
      2'd1: consumed = first;
      2'd2: consumed = first | second;
      default: consumed = '0;
    endcase
  end

  // odd result waiting for a partner
  assign pending_next = hold | (pending_valid & ~beat_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  pea_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    pending_word <= lane_first;
  end

  // working vector, refilled as its last lanes leave
  assign remaining_next = remaining & ~consumed;
  assign left_next = left - COUNT_W'(taken);
  // The pop decision reads drain_ready, a registered copy of whether the
  // vector empties once there is room, because pending_valid also steers the
  // 64 data bits of the beat and arrives late behind their buffers.
  assign empty_next = ~left_any | (room & drain_ready);
  assign fifo_pop = empty_next & (fifo_count != '0);
  assign left_load = fifo_pop ? entry_count[read_pointer] : left_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      left <= '0;
      left_one <= 1'b0;
      left_two <= 1'b0;
      left_more <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      if (fifo_pop) begin
        remaining <= entry_mask[read_pointer];
      end else begin
        remaining <= remaining_next;
      end
      left <= left_load;
      left_one <= left_load == COUNT_W'(1);
      left_two <= left_load == COUNT_W'(2);
      left_more <= left_load > COUNT_W'(2);
      drain_ready <= (left_load == COUNT_W'(1)) | (~pending_next & (left_load == COUNT_W'(2)));
    end
  end

  pea_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_work)
  );

  always_ff @(posedge clk_work) begin
    work_data <= entry_data[read_pointer];
    work_last <= entry_last[read_pointer];
  end

  // staging buffer
  assign out_load = (stage_count != 2'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_count <= '0;
    end else begin
      if (beat_valid) begin
        stage_write <= ~stage_write;
      end
      if (out_load) begin
        stage_read <= ~stage_read;
      end
      stage_count <= stage_count + {1'b0, beat_valid} - {1'b0, out_load};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic        clk_stage;
    logic [63:0] data;
    logic        last;

    pea_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (beat_valid & (stage_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign stage_data[e] = data;
    assign stage_last[e] = last;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  pea_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tdata <= stage_data[stage_read];
      m_axis_tlast <= stage_last[stage_read];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(fifo_write && fifo_count == (POINTER_W + 1)'(FIFO_OPS)))
        else $error("output FIFO overflow");
      assert ((left == '0) == (remaining == '0))
        else $error("packer count and lane mask disagree");
      assert (drain_ready == (left_one | (~pending_valid & left_two)))
        else $error("packer drain flag out of step");
    end
  end
`endif

endmodule
