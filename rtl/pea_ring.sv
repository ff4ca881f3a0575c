// Configuration ring. A 45-bit shift register on clk_ring is copied into a
// shadow register by ring_update, and a four-phase request and acknowledge
// carries the word to clk, where the active configuration loads it once the
// operation port has drained the array. The shadow changes only while both
// sides of the handshake are idle, so clk only ever sees whole words.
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

  // shift register
  pea_clock_gate u_gate_shift (
    .clk         (clk_ring),
    .enable      (ring_shift | ~rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shift_reg <= '0;
    end else begin
      shift_reg <= {shift_reg[CFG_W-2:0], ring_in};
    end
  end

  assign ring_out = shift_reg[CFG_W-1];

  // shadow register, deliberately without reset
  assign ring_idle = ~request & ~acknowledge_seen;
  assign shadow_load = ring_update & ~ring_shift & ring_idle;

  pea_clock_gate u_gate_shadow (
    .clk         (clk_ring),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    shadow <= shift_reg;
  end

  // request, ring side
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (shadow_load) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      config_load <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      config_load <= take;
    end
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
