// Four-state check of pea_top control outputs after reset

`timescale 1ns / 1ps

module pea_reset_x_tb;

  localparam real CLK_NS = 6.51;
  localparam real RING_NS = 40.0;
  localparam int RUN_CYCLES = 1200;
  localparam int CONTROLS = 14;
  localparam int TRANSFER_CYCLES = 100;

  // SIMD, every PE enabled and emitting, every switch input north
  localparam logic [44:0] CONFIG = (45'hff << 13) | (45'hff << 5);

  // a NOP that reads, MACs that read and emit, and a last one that also ends
  // the packet and releases the bank
  localparam logic [31:0] PRIME = 32'h0000_8000;
  localparam logic [31:0] MAC_EMIT = (32'd1 << 29) | (32'd1 << 15) | (32'd1 << 7);
  localparam logic [31:0] MAC_LAST = MAC_EMIT | (32'd1 << 8) | (32'd1 << 14);
  localparam int BEATS = 8;
  localparam int OPERATIONS = 9;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [31:0] op_data = '0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [8:0] scan_out;

  pea_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(RING_NS / 2.0) clk_ring = ~clk_ring;

  // resets
  bit checking = 1'b0;
  int cycle = 0;

  initial begin
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
  end

  // ring update: 45 bits, most significant first
  bit ring_done = 1'b0;

  initial begin
    wait (checking);
    repeat (2) @(negedge clk_ring);
    for (int bit_index = 44; bit_index >= 0; bit_index--) begin
      ring_in = CONFIG[bit_index];
      ring_shift = 1'b1;
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_done = 1'b1;
  end

`ifdef PEA_X_CAPTURE
  // capture and read-back of the active configuration
  // The clk side of the capture has no rst_n, so this shows that it is
  // known once rst_ring_n has been applied with both clocks running.
  logic [44:0] read_back = 'x;
  bit capture_done = 1'b0;

  initial begin
    wait (ring_done);
    repeat (20) @(negedge clk_ring);
    ring_shift = 1'b1;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    repeat (16) @(negedge clk_ring);
    for (int bit_index = 44; bit_index >= 0; bit_index--) begin
      read_back[bit_index] = ring_out;
      ring_in = CONFIG[bit_index];
      ring_shift = 1'b1;
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    capture_done = 1'b1;
  end
`endif

  // Transfers are counted on the rising edge and the next word is driven on
  // the falling one.
  bit op_taken;
  bit beat_taken;

  always @(posedge clk) begin
    op_taken <= op_valid === 1'b1 && op_ready === 1'b1;
    beat_taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
  end

  // one sample block
  initial begin
    int beat;
    beat = 0;
    wait (checking);
    repeat (4) @(negedge clk);
    while (beat < BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {32'(beat * 2 + 1) << 14, 32'(beat * 2) << 14};
      s_axis_tlast = beat == BEATS - 1;
      @(negedge clk);
      if (beat_taken) begin
        beat++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  end

  // Operations wait until the transfer of the configuration must have ended
  // (16 clk_ring cycles).
  initial begin
    int sent;
    sent = 0;
    wait (ring_done);
    repeat (TRANSFER_CYCLES) @(negedge clk);
    while (sent < OPERATIONS) begin
      op_valid = 1'b1;
      op_data = (sent == 0) ? PRIME : (sent == OPERATIONS - 1) ? MAC_LAST : MAC_EMIT;
      @(negedge clk);
      if (op_taken) begin
        sent++;
      end
    end
    op_valid = 1'b0;
  end

  // results leave with some back-pressure
  always @(negedge clk) begin
    m_axis_tready <= checking && (cycle % 3 != 0);
  end

  // control outputs
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  int unknown [CONTROLS];
  real first_ns [CONTROLS];

  assign controls = {scan_out, ring_out, op_ready, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "op_ready";
    names[4] = "ring_out";
    for (int chain = 0; chain < 9; chain++) begin
      names[5 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_ns[index] = -1.0;
    end
  end

  int beats_out = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycle <= cycle + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          if (first_ns[index] < 0.0) begin
            first_ns[index] = $realtime;
          end
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats_out++;
      end
    end
  end

  initial begin
    bit failed;
    failed = 1'b0;
    wait (checking);
    repeat (RUN_CYCLES) @(negedge clk);
    #1;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL  %s unknown in %0d of %0d cycles, first at %0.1f ns", names[index], unknown[index],
                 cycle, first_ns[index]);
        failed = 1'b1;
      end else begin
        $display("pass  %s known in all %0d cycles", names[index], cycle);
      end
    end
    $display("%0d output beats, ring configuration %s", beats_out,
             (beats_out > 0) ? "taken" : "not seen at the output");
`ifdef PEA_X_CAPTURE
    if (!capture_done || read_back !== CONFIG) begin
      $display("FAIL  read-back %s: %h, written %h", capture_done ? "differs" : "not finished", read_back, CONFIG);
      failed = 1'b1;
    end else begin
      $display("pass  read-back %h equals the word written", read_back);
    end
`endif
    if (failed) begin
      $error("X FAIL");
    end else begin
      $display("X PASS");
    end
    $finish;
  end

endmodule
