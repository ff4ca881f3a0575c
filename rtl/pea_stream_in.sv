// Stream input at the west end. Each beat is tagged as it is taken with its
// block's type and distribution, its index and whether it ends the block, and
// lands in the port register or, when the writer stalls, in one skid register,
// so s_axis_tready is a register. The writer turns tagged beats into write
// commands on the sample bus through the slices: one a beat for samples, two
// for coefficients. Sample blocks alternate between the banks and wait for a
// released bank, and a coefficient block waits for the operation port's grant.
// No beat of a later block is taken while a sample block waits for its bank,
// so a coefficient block's first beat is taken only when it can be written.
module pea_stream_in
  import pea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stream port
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // from the active configuration and the operation port
  input  logic        distribution,
  input  logic [1:0]  bank_released,
  output logic        coef_begin,
  output logic        coef_request,
  input  logic        coef_grant,

  // sample bus to slice 0
  output logic        bus_valid,
  output logic        bus_coef,
  output logic        bus_bank,
  output logic [3:0]  bus_slices,
  output logic [7:0]  bus_address,
  output logic [63:0] bus_data,
  output logic        bus_end
);

  typedef enum logic [1:0] {
    COEF_IDLE,
    COEF_WAIT,
    COEF_WRITE,
    COEF_CLOSE
  } coef_state_t;

  logic        accept;
  logic        in_block;
  logic        block_coef;
  logic        block_distribution;
  logic [9:0]  block_beat;
  logic        tag_coef;
  logic        tag_distribution;
  logic        tag_end;
  logic        limit_reached;

  logic        clk_port;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_coef;
  logic        port_distribution;
  logic [9:0]  port_beat;
  logic        port_end;

  logic        clk_skid;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic        skid_coef;
  logic        skid_distribution;
  logic [9:0]  skid_beat;
  logic        skid_end;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_coef;
  logic        head_distribution;
  logic [9:0]  head_beat;
  logic        head_end;
  logic        head_first;
  logic        head_take;

  logic        write_bank;
  logic        write_bank_next;
  logic [1:0]  bank_free;
  logic [1:0]  bank_free_next;
  logic        port_valid_next;
  logic        port_coef_next;
  logic        port_first_next;
  logic        in_block_next;
  logic        hold_next;
  logic        coef_half;
  coef_state_t coef_state;

  logic        sample_go;
  logic        coef_go;
  logic        write_go;
  logic        clk_bus;
  logic [3:0]  beat_slices;

  // block tag of the beat taken now
  assign accept = s_axis_tvalid & s_axis_tready;
  assign tag_coef = in_block ? block_coef : s_axis_tuser;
  assign tag_distribution = in_block ? block_distribution : distribution;

  // Length limits: 256 or 1024 sample beats, 128 or 512 coefficient beats.
  // A first beat never reaches one, so the test reads registers alone.
  always_comb begin
    case ({block_coef, block_distribution})
      2'b00: limit_reached = block_beat == 10'd255;
      2'b01: limit_reached = block_beat == 10'd1023;
      2'b10: limit_reached = block_beat == 10'd127;
      default: limit_reached = block_beat == 10'd511;
    endcase
  end

  assign tag_end = s_axis_tlast | (in_block & limit_reached);

  // first beat of a coefficient block taken, for the operation port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_begin <= 1'b0;
    end else begin
      coef_begin <= accept & ~in_block & s_axis_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      block_coef <= 1'b0;
      block_distribution <= 1'b0;
      block_beat <= '0;
    end else if (accept) begin
      in_block <= ~tag_end;
      block_coef <= tag_coef;
      block_distribution <= tag_distribution;
      if (tag_end) begin
        block_beat <= '0;
      end else begin
        block_beat <= block_beat + 10'd1;
      end
    end
  end

  // port register
  pea_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_data <= s_axis_tdata;
    port_coef <= tag_coef;
    port_distribution <= tag_distribution;
    port_beat <= block_beat;
    port_end <= tag_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (s_axis_tready) begin
      port_valid <= s_axis_tvalid;
    end
  end

  // skid register
  assign skid_load = s_axis_tready & port_valid & ~head_take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (head_take) begin
      skid_valid_next = 1'b0;
    end
  end

  pea_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_data <= port_data;
    skid_coef <= port_coef;
    skid_distribution <= port_distribution;
    skid_beat <= port_beat;
    skid_end <= port_end;
  end

  // Hold for a waiting block. With the skid register empty on the next edge,
  // the port register is the head; if it then holds a whole sample block that
  // waits for its bank, the next beat would start a later block.
  assign port_valid_next = s_axis_tready ? s_axis_tvalid : port_valid;
  assign port_coef_next = accept ? tag_coef : port_coef;
  assign port_first_next = accept ? ~in_block : (port_beat == 10'd0);
  assign in_block_next = accept ? ~tag_end : in_block;
  assign hold_next = port_valid_next & ~port_coef_next & port_first_next & ~in_block_next
                   & ~bank_free_next[write_bank_next];

  // A coefficient beat is followed by a cycle with s_axis_tready low, which
  // keeps the port at the writer's rate of two SRAM writes a beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      s_axis_tready <= ~skid_valid_next & ~(accept & tag_coef) & ~hold_next;
    end
  end

  // oldest beat
  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_coef = skid_valid ? skid_coef : port_coef;
  assign head_distribution = skid_valid ? skid_distribution : port_distribution;
  assign head_beat = skid_valid ? skid_beat : port_beat;
  assign head_end = skid_valid ? skid_end : port_end;
  assign head_first = head_beat == 10'd0;

  // writer
  assign sample_go = head_valid & ~head_coef & (~head_first | bank_free[write_bank]);
  assign coef_go = head_valid & head_coef & (coef_state == COEF_WRITE);
  assign head_take = sample_go | (coef_go & coef_half);
  assign write_go = sample_go | coef_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_half <= 1'b0;
    end else if (coef_go) begin
      coef_half <= ~coef_half;
    end
  end

  // bank ping-pong
  assign write_bank_next = write_bank ^ (sample_go & head_end);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (sample_go & head_first & (write_bank == 1'(b))) begin
        bank_free_next[b] = 1'b0;
      end else if (bank_released[b]) begin
        bank_free_next[b] = 1'b1;
      end else begin
        bank_free_next[b] = bank_free[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_free <= 2'b11;
    end else begin
      write_bank <= write_bank_next;
      bank_free <= bank_free_next;
    end
  end

  // coefficient block handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_state <= COEF_IDLE;
      coef_request <= 1'b0;
    end else begin
      case (coef_state)
        COEF_IDLE: begin
          if (head_valid & head_coef & head_first) begin
            coef_state <= COEF_WAIT;
            coef_request <= 1'b1;
          end
        end
        COEF_WAIT: begin
          if (coef_grant) begin
            coef_state <= COEF_WRITE;
          end
        end
        COEF_WRITE: begin
          if (coef_go & coef_half & head_end) begin
            coef_state <= COEF_CLOSE;
            coef_request <= 1'b0;
          end
        end
        default: begin
          if (!coef_grant) begin
            coef_state <= COEF_IDLE;
          end
        end
      endcase
    end
  end

  // sample bus command
  always_comb begin
    beat_slices = 4'b1111;
    if (head_distribution) begin
      beat_slices = 4'b0001 << head_beat[1:0];
    end
  end

  // The bus valid bit enables slice 0's bus stage, which drives the
  // coefficient bank, so it resets on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= write_go;
    end
  end

  pea_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (clk_bus)
  );

  always_ff @(posedge clk_bus) begin
    bus_coef <= head_coef;
    bus_bank <= write_bank;
    bus_slices <= beat_slices;
    bus_end <= head_end & (~head_coef | coef_half);
    bus_data[63:32] <= head_data[63:32];
    if (head_coef) begin
      bus_address <= head_distribution ? {head_beat[8:2], coef_half} : {head_beat[6:0], coef_half};
      bus_data[31:0] <= coef_half ? head_data[63:32] : head_data[31:0];
    end else begin
      bus_address <= head_distribution ? head_beat[9:2] : head_beat[7:0];
      bus_data[31:0] <= head_data[31:0];
    end
  end

`ifndef SYNTHESIS
  // The port register is written only while s_axis_tready is 1, so the writer
  // must not take it as the head while s_axis_tready is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(head_take && !skid_valid && !s_axis_tready))
        else $error("port beat written while s_axis_tready is low");
    end
  end
`endif

endmodule
