// Configuration ring stage of a block without the capture (release 1.1), for mixed-ring runs
module pea_tb_ring_stage (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [44:0] word,
  output logic [44:0] shadow
);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      word <= '0;
    end else if (ring_shift) begin
      word <= {word[43:0], ring_in};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_update && !ring_shift) begin
      shadow <= word;
    end
  end

  assign ring_out = word[44];

endmodule
