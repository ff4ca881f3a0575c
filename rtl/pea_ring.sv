// Configuration ring. A 45-bit shift register on clk_ring is copied into a
// shadow register by ring_update, and a four-phase request and acknowledge
// carries the word to clk, where the active configuration loads it once the
// operation port has drained the array. The shadow changes only while both
// sides of the handshake are idle, so clk only ever sees whole words.
//
// rst_n clears the active configuration. The clk side then raises cleared
// until it next takes a word, and the ring side repeats the transfer of the
// shadow if it sees cleared while the last update is recent, which is for
// 19 clk_ring cycles after it and for three cycles after a transfer or
// capture still in flight then. So a reset soon after an update, whenever
// it meets the handshake, ends with the new word.
//
// From release 1.2 a capture (ring_update and ring_shift both 1 on an idle
// ring) reads the active configuration back: a second four-phase handshake
// has clk load a read-back register from config_word, and the ring side
// loads the shift register from it once it sees the acknowledge. The clk
// side of the capture has no rst_n, so a reset of the array neither delays
// nor restarts a capture.
module pea_ring
  import pea_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic             scan_en,

  // ring port
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_update,
  output logic             ring_out,

  // active configuration
  output logic [CFG_W-1:0] config_word,
  output logic             config_load,
  output logic             config_request,
  output logic             config_wait,
  input  logic             config_apply
);

  logic [CFG_W-1:0] shift_reg;
  logic [CFG_W-1:0] shadow;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             ring_idle;
  logic             shadow_load;
  logic             clk_shift;
  logic             clk_shadow;

  logic             request_seen;
  logic             take;
  logic             clk_active;

  logic             cleared;
  logic             cleared_seen;
  logic [4:0]       repeat_window;
  logic [4:0]       repeat_window_next;
  logic             repeat_start;
  logic             request_next;
  logic             repeat_open;
  logic             repeat_open_seen;

  logic             ring_busy;
  logic             capture_start;
  logic             capture_request;
  logic             capture_ack_seen;
  logic             capture_load;
  logic             capture_seen;
  logic             capture_taken;
  logic             readback_load;
  logic             clk_readback;
  logic [CFG_W-1:0] readback;

  // shift register
  pea_clock_gate u_gate_shift (
    .clk         (clk_ring),
    .enable      ((ring_shift & ~capture_start) | capture_load | ~rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shift_reg <= '0;
    end else begin
      shift_reg <= capture_load ? readback : {shift_reg[CFG_W-2:0], ring_in};
    end
  end

  assign ring_out = shift_reg[CFG_W-1];

  // shadow register, deliberately without reset
  assign ring_idle = ~request & ~acknowledge_seen;
  assign ring_busy = ~ring_idle | capture_request | capture_ack_seen;
  assign shadow_load = ring_update & ~ring_shift & ~ring_busy;

  pea_clock_gate u_gate_shadow (
    .clk         (clk_ring),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    shadow <= shift_reg;
  end

  // Request, ring side. An update or a capture on the same edge goes before
  // a repeat.
  assign repeat_start = cleared_seen & (repeat_window != 5'd0) & ~ring_busy & ~ring_update;

  always_comb begin
    if (shadow_load | repeat_start) begin
      request_next = 1'b1;
    end else if (acknowledge_seen) begin
      request_next = 1'b0;
    end else begin
      request_next = request;
    end
  end

  // Repeat window. It holds at three while the ring is busy, so that a reset
  // met by a transfer or capture is still seen after the synchronizer.
  always_comb begin
    if (shadow_load) begin
      repeat_window_next = 5'd19;
    end else if ((repeat_window > 5'd3) | ((repeat_window != 5'd0) & ~ring_busy)) begin
      repeat_window_next = repeat_window - 5'd1;
    end else begin
      repeat_window_next = repeat_window;
    end
  end

  // repeat_open tells clk that a repeat may still come, and stays up while
  // its request is out
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      repeat_window <= 5'd0;
      repeat_open <= 1'b0;
    end else begin
      request <= request_next;
      repeat_window <= repeat_window_next;
      repeat_open <= request_next | (repeat_window_next != 5'd0);
    end
  end

  pea_sync u_sync_cleared (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (cleared),
    .q     (cleared_seen)
  );

  // The acknowledge synchronizer resets to 1, so after a ring reset the ring
  // side takes no update until it has seen the clk side idle.
  pea_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // acknowledge, clk side
  pea_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign config_request = request_seen & ~acknowledge;
  assign take = config_apply & config_request;

  // After rst_n, words wait while a repeat of the transfer may still come,
  // so that none runs under the cleared word. This synchronizer has no
  // reset, since it must show the ring's state as soon as rst_n ends.
  pea_sync u_sync_repeat (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (repeat_open),
    .q     (repeat_open_seen)
  );

  assign config_wait = cleared & repeat_open_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The slices copy config_word on config_load, which rst_n holds high, so
  // their copies clear with it. It changes on clock edges only, because the
  // copies hold the PE enables of the coefficient-file writes.
  always_ff @(posedge clk) begin
    config_load <= take | ~rst_n;
  end

  // active configuration cleared by rst_n and not yet taken again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else if (take) begin
      cleared <= 1'b0;
    end
  end

  // capture request, ring side: set on a capture, cleared when the
  // acknowledge is seen, on the edge that loads the shift register
  assign capture_start = ring_update & ring_shift & ~ring_busy;
  assign capture_load = capture_request & capture_ack_seen;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      capture_request <= 1'b0;
    end else if (capture_start) begin
      capture_request <= 1'b1;
    end else if (capture_ack_seen) begin
      capture_request <= 1'b0;
    end
  end

  pea_sync u_sync_capture_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (capture_taken),
    .q     (capture_ack_seen)
  );

  // capture, clk side, without rst_n: it follows the ring side's request
  // within three clk cycles from any state
  pea_sync u_sync_capture (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (capture_request),
    .q     (capture_seen)
  );

  always_ff @(posedge clk) begin
    capture_taken <= capture_seen;
  end

  // read-back register, loaded when the request is first seen and held
  // until the next capture
  assign readback_load = capture_seen & ~capture_taken;

  pea_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (clk_readback)
  );

  always_ff @(posedge clk_readback) begin
    readback <= config_word;
  end

  // active configuration
  pea_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      config_word <= '0;
    end else begin
      config_word <= shadow;
    end
  end

endmodule
