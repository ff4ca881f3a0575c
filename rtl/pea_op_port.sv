// Operation port of the array. A word on op_data lands in the port register,
// is decoded on the next edge and goes to the four slices as a read command and
// an issue. All waiting happens in op_ready, which is computed a cycle ahead
// from the bank, credit, coefficient-block and configuration bookkeeping kept
// here, so an accepted operation never stops in the pipeline.
module pea_op_port
  import pea_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // operation port
  input  logic [31:0]      op_data,
  input  logic             op_valid,
  output logic             op_ready,

  // active configuration and transfer handshake
  input  logic [CFG_W-1:0] config_word,
  input  logic             config_request,
  input  logic             config_wait,
  output logic             config_apply,

  // writer and output side
  input  logic [1:0]       bank_filled,
  output logic [1:0]       bank_released,
  input  logic             coef_begin,
  input  logic             coef_request,
  output logic             coef_grant,
  input  logic             coef_filled,
  input  logic             fifo_credit,

  // decoded operation
  output logic             decoded_mac,
  output logic             decoded_cload,
  output logic             decoded_read,
  output logic             decoded_shift,
  output logic [2:0]       decoded_entry,
  output logic [1:0]       decoded_source,
  output logic [1:0]       decoded_send,
  output logic             decoded_emit,
  output logic             decoded_last,
  output logic [1:0]       decoded_rows,
  output logic             decoded_bank,
  output logic [7:0]       decoded_address,
  output logic             decoded_half,
  output logic [2:0]       decoded_step
);

  typedef enum logic [1:0] {
    COEF_IDLE,
    COEF_DRAIN,
    COEF_GRANT,
    COEF_CLOSE
  } coef_state_t;

  logic             mode;
  logic             emit_any;

  logic             accept;
  logic             clk_port;
  logic             port_valid;
  logic [31:0]      port_word;
  logic [2:0]       port_opcode;
  logic             port_feed;
  logic             port_mac;
  logic             port_cload;
  logic             port_cstream;
  logic             port_read;
  logic             port_release;
  logic             port_emit;

  logic             read_bank;
  logic             read_bank_next;
  logic [8:0]       read_pointer;
  logic [1:0]       bank_full;
  logic [1:0]       bank_full_next;
  logic [3:0]       credits;
  logic [3:0]       credits_next;
  logic signed [3:0] unmatched;
  logic signed [3:0] unmatched_next;

  coef_state_t      coef_state;
  coef_state_t      coef_state_next;
  logic [1:0]       coef_open;
  logic [1:0]       coef_open_next;
  logic             coef_pending;
  logic             cload_slice;
  logic             cload_in_flight;

  logic [4:0]       idle_count;
  logic             drained;
  logic [1:0]       apply_settle;
  logic             config_hold;

  logic [2:0]       word_opcode;
  logic             word_feed;
  logic             word_read;
  logic             word_release;
  logic             word_emit;
  logic             word_cstream;
  logic             full_same;
  logic             full_other;
  logic             credit_one;
  logic             credit_two;
  logic             cstream_room_one;
  logic             cstream_room_two;
  logic             cload_free_now;
  logic             cload_free_after;
  logic [3:0]       ready_after;
  logic             ready_cstream;
  logic             any_ready;
  logic             word_ready;

  logic             clk_decode;
  logic [1:0]       release_stage1;
  logic [1:0]       release_stage2;

  // configuration fields
  assign mode = config_word[C_MODE];
  assign emit_any = |(config_word[C_ENABLE +: PES] & config_word[C_EMIT +: PES]);

  // port register
  assign accept = op_valid & op_ready;

  pea_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_word <= op_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // decode of the port word
  assign port_opcode = port_word[31:29];
  assign port_feed = port_valid & ((port_opcode == OP_NOP) | (port_opcode == OP_MAC));
  assign port_mac = port_valid & (port_opcode == OP_MAC);
  assign port_cload = port_valid & (port_opcode == OP_CLOAD);
  assign port_cstream = port_valid & (port_opcode == OP_CSTREAM);
  assign port_read = port_feed & port_word[F_READ];
  assign port_release = port_feed & port_word[F_RELEASE];
  assign port_emit = port_mac & port_word[F_EMIT] & emit_any;

  // bank bookkeeping
  always_comb begin
    bank_full_next = bank_full | bank_filled;
    if (port_release) begin
      bank_full_next[read_bank] = 1'b0;
    end
  end

  assign read_bank_next = read_bank ^ port_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      read_bank <= 1'b0;
      read_pointer <= '0;
    end else begin
      bank_full <= bank_full_next;
      read_bank <= read_bank_next;
      if (port_release) begin
        read_pointer <= '0;
      end else if (port_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // output FIFO credits and coefficient-block matching
  assign credits_next = credits + {3'd0, fifo_credit} - {3'd0, port_emit};
  assign unmatched_next = unmatched + (port_cstream ? 4'sd1 : 4'sd0) - (coef_filled ? 4'sd1 : 4'sd0);

  // Coefficient blocks open, from the edge that takes the first beat at the
  // stream input until the last word is in the banks. At most three are open,
  // because the writer starts a block only once the one before it is written
  // and the stream input holds two beats. coef_begin comes from the west end
  // without relays, so that op_ready falls one word after a first beat.
  assign coef_open_next = coef_open + {1'b0, coef_begin} - {1'b0, coef_filled};
  assign coef_pending = coef_begin | (coef_open > {1'b0, coef_filled});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(FIFO_OPS);
      unmatched <= 4'sd0;
      coef_open <= 2'd0;
    end else begin
      credits <= credits_next;
      unmatched <= unmatched_next;
      coef_open <= coef_open_next;
    end
  end

  // coefficient block handshake with the writer
  assign cload_in_flight = port_cload | decoded_cload | cload_slice;

  always_comb begin
    coef_state_next = coef_state;
    case (coef_state)
      COEF_IDLE: begin
        if (coef_request) begin
          coef_state_next = COEF_DRAIN;
        end
      end
      COEF_DRAIN: begin
        if (!cload_in_flight) begin
          coef_state_next = COEF_GRANT;
        end
      end
      COEF_GRANT: begin
        if (coef_filled) begin
          coef_state_next = COEF_CLOSE;
        end
      end
      default: begin
        if (!coef_request) begin
          coef_state_next = COEF_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_state <= COEF_IDLE;
      coef_grant <= 1'b0;
      cload_slice <= 1'b0;
    end else begin
      coef_state <= coef_state_next;
      coef_grant <= coef_state_next == COEF_GRANT;
      cload_slice <= decoded_cload;
    end
  end

  // Configuration drain. config_apply is set only on an edge with op_ready
  // low, which takes no word, so no word straddles the change.
  assign drained = idle_count == 5'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      config_apply <= 1'b0;
      apply_settle <= '0;
    end else begin
      if (accept) begin
        idle_count <= '0;
      end else if (!drained) begin
        idle_count <= idle_count + 5'd1;
      end
      config_apply <= config_request & drained & ~op_ready & ~config_apply;
      apply_settle <= {apply_settle[0], config_apply};
    end
  end

  // Words wait two cycles more after the new configuration is applied, the
  // time its distribution field takes to reach the stream input, so that
  // op_ready rising again means that every unit uses the new word.
  assign config_hold = config_request | config_wait | (|apply_settle);

  // presented word
  assign word_opcode = op_data[31:29];
  assign word_feed = (word_opcode == OP_NOP) | (word_opcode == OP_MAC);
  assign word_read = word_feed & op_data[F_READ];
  assign word_release = word_feed & op_data[F_RELEASE];
  assign word_emit = (word_opcode == OP_MAC) & op_data[F_EMIT] & emit_any;
  assign word_cstream = word_opcode == OP_CSTREAM;

  // resources once the port register has been decoded
  assign full_same = bank_full_next[read_bank_next];
  assign full_other = bank_full_next[~read_bank_next];
  assign credit_one = credits_next != 4'd0;
  assign credit_two = credits_next > 4'd1;
  assign cstream_room_one = unmatched_next < 4'sd3;
  assign cstream_room_two = unmatched_next < 4'sd2;
  assign cload_free_now = ~coef_pending & (unmatched_next <= 4'sd0);
  assign cload_free_after = ~coef_pending & (unmatched_next < 4'sd0);

  // Ready for every word, counting the word taken on this edge. The margins
  // are formed from state alone, indexed by the taken word's release and emit
  // bits, and op_valid and op_data only select one, because they arrive late.
  assign ready_after[0] = ~config_hold & full_same & credit_one & cstream_room_one & cload_free_now;
  assign ready_after[1] = ~config_hold & full_same & credit_two & cstream_room_one & cload_free_now;
  assign ready_after[2] = ~config_hold & full_other & credit_one & cstream_room_one & cload_free_now;
  assign ready_after[3] = ~config_hold & full_other & credit_two & cstream_room_one & cload_free_now;
  assign ready_cstream = ~config_hold & full_same & credit_one & cstream_room_two & cload_free_after;

  always_comb begin
    if (!accept) begin
      any_ready = ready_after[0];
    end else if (word_cstream) begin
      any_ready = ready_cstream;
    end else begin
      any_ready = ready_after[{word_release, word_emit}];
    end
  end

  // ready for the word held at the port
  always_comb begin
    case (word_opcode)
      OP_NOP, OP_MAC: begin
        word_ready = ~config_hold & (~(word_read | word_release) | full_same) & (~word_emit | credit_one);
      end
      OP_CLOAD: begin
        word_ready = ~config_hold & cload_free_now;
      end
      OP_CSTREAM: begin
        word_ready = ~config_hold & cstream_room_one;
      end
      default: begin
        word_ready = ~config_hold;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= any_ready | (op_valid & ~op_ready & word_ready);
    end
  end

  // Decoded operation to the slices. These bits enable the slices' address
  // registers for the coefficient bank, so they reset on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_mac <= 1'b0;
      decoded_cload <= 1'b0;
      decoded_read <= 1'b0;
      decoded_shift <= 1'b0;
    end else begin
      decoded_mac <= port_mac;
      decoded_cload <= port_cload;
      decoded_read <= port_read;
      decoded_shift <= port_feed & port_word[F_SHIFT];
    end
  end

  pea_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  always_ff @(posedge clk_decode) begin
    if (port_cload) begin
      decoded_entry <= port_word[F_CLOAD_ENTRY +: 3];
      decoded_address <= port_word[F_ADDRESS +: 8];
    end else begin
      decoded_entry <= port_word[F_ENTRY +: 3];
      decoded_address <= mode ? read_pointer[8:1] : read_pointer[7:0];
    end
    decoded_source <= port_word[F_SOURCE +: 2];
    decoded_send <= port_word[F_SEND +: 2];
    decoded_emit <= port_word[F_EMIT];
    decoded_last <= port_word[F_LAST];
    decoded_rows <= port_word[F_ROWS +: 2];
    decoded_bank <= read_bank;
    decoded_half <= read_pointer[0];
    decoded_step <= port_word[F_STEP +: 3];
  end

  // The writer gets a released bank back only after the releasing operation's
  // own read has reached the SRAM on edge 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 2'b00;
      release_stage2 <= 2'b00;
      bank_released <= 2'b00;
    end else begin
      release_stage1 <= {port_release & read_bank, port_release & ~read_bank};
      release_stage2 <= release_stage1;
      bank_released <= release_stage2;
    end
  end

`ifndef SYNTHESIS
  // bookkeeping checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (port_read | port_release) begin
        assert (bank_full[read_bank])
          else $error("read or release of bank %0d, which is not full", read_bank);
      end
      assert (!(coef_begin && !coef_filled && coef_open == 2'd3))
        else $error("more than three coefficient blocks open");
      assert (!(coef_filled && coef_open == 2'd0))
        else $error("coefficient block written without a first beat");
      assert (credits <= 4'(FIFO_OPS))
        else $error("output FIFO credits above %0d", FIFO_OPS);
      assert (!(port_emit && credits == 4'd0))
        else $error("emitting operation accepted without a FIFO credit");
      if (port_cload) begin
        assert (coef_state != COEF_GRANT)
          else $error("coefficient load accepted while a coefficient block is written");
      end
    end
  end
`endif

endmodule
