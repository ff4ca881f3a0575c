// One processing element: an eight-entry coefficient file, a complex
// multiplier and two 40-bit accumulators with a registered switch output.
// A MAC loads its operands at X, multiplies at M, adds into the accumulators
// and the switch register at A, and rounds the new sum into the result at R.
// Data registers sit behind group clock gates under the PE gate, while the
// valid bits run on the free clock.
module pea_pe
  import pea_pkg::*;
(
  input  logic                clk,
  input  logic                tile_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                emit_enable,
  input  logic                issue_mac,
  input  logic                issue_cload,
  input  logic [2:0]          issue_entry,
  input  logic [1:0]          issue_source,
  input  logic [1:0]          issue_send,
  input  logic                issue_emit,
  input  logic                cload_select,
  input  logic [SAMPLE_W-1:0] sample,
  input  logic [SAMPLE_W-1:0] coef,
  input  logic [SWITCH_W-1:0] broadcast,
  input  logic [SWITCH_W-1:0] switch_in,
  output logic [SWITCH_W-1:0] switch_east,
  output logic [SWITCH_W-1:0] switch_west,
  output logic                exec_valid,
  output logic                busy,
  output logic                result_valid,
  output logic [SAMPLE_W-1:0] result
);

  localparam int HALF_W = SAMPLE_W / 2;
  localparam int PRODUCT_W = SAMPLE_W;

  function automatic logic [ACC_W-1:0] product_to_acc(input logic [PRODUCT_W-1:0] product);
    return {{(ACC_W - PRODUCT_W){product[PRODUCT_W-1]}}, product};
  endfunction

  function automatic logic [ACC_W-1:0] sample_to_acc(input logic [HALF_W-1:0] value);
    return {{(ACC_W - 2 * HALF_W + 1){value[HALF_W-1]}}, value, {(HALF_W - 1){1'b0}}};
  endfunction

  function automatic logic [ACC_W-2:0] majority(
    input logic [ACC_W-2:0] a,
    input logic [ACC_W-2:0] b,
    input logic [ACC_W-2:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Round half-up and saturate to Q1.15. Adding 2^14 and shifting by 15 is
  // the same as adding bit 14 to bits 39:15. The sum is one bit wider than
  // the accumulator so that the top accumulator values saturate, not wrap.
  function automatic logic [HALF_W-1:0] round_saturate(input logic [ACC_W-1:HALF_W-2] value);
    logic [ACC_W-HALF_W+1:0] rounded;
    rounded = {value[ACC_W-1], value[ACC_W-1:HALF_W-1]} + (ACC_W - HALF_W + 2)'(value[HALF_W-2]);
    if (rounded[ACC_W-HALF_W+1:HALF_W-1] == {(ACC_W - 2 * HALF_W + 3){rounded[HALF_W-1]}}) begin
      return rounded[HALF_W-1:0];
    end
    return {rounded[ACC_W-HALF_W+1], {(HALF_W - 1){!rounded[ACC_W-HALF_W+1]}}};
  endfunction

  // operation at the execution edge
  logic exec_now;
  logic mac_now;
  logic cload_now;

  assign exec_now = (issue_mac | issue_cload) & enable;
  assign mac_now = issue_mac & enable;
  assign cload_now = issue_cload & enable & cload_select;

  // valid bits
  logic is_mac_x;
  logic mac_x;
  logic mac_m;
  logic emit_m;
  logic emit_a;

  assign mac_x = exec_valid & is_mac_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
      mac_m <= 1'b0;
      emit_a <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      exec_valid <= exec_now;
      mac_m <= mac_x;
      emit_a <= mac_m & emit_m;
      result_valid <= emit_a;
    end
  end

  assign busy = exec_valid | mac_m | emit_a;

  // PE gate
  logic pe_clk;

  pea_clock_gate u_pe_gate (
    .clk         (tile_clk),
    .enable      (exec_now | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pe_clk)
  );

  // coefficient file
  logic [SAMPLE_W-1:0] coef_words [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [SAMPLE_W-1:0] word_q;

    pea_clock_gate u_gate (
      .clk         (pe_clk),
      .enable      (cload_now && issue_entry == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= coef;
    end

    assign coef_words[entry] = word_q;
  end

  // X: operands, loaded only for a MAC
  logic operand_clk;
  logic [SAMPLE_W-1:0] sample_x;
  logic [SAMPLE_W-1:0] coef_x;

  pea_clock_gate u_operand_gate (
    .clk         (pe_clk),
    .enable      (mac_now),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample_x <= sample;
    coef_x <= coef_words[issue_entry];
  end

  // X: operation fields
  logic control_clk;
  logic [1:0] source_x;
  logic [1:0] send_x;
  logic emit_x;

  pea_clock_gate u_control_gate (
    .clk         (pe_clk),
    .enable      (exec_now),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    is_mac_x <= issue_mac;
    source_x <= issue_source;
    send_x <= issue_send;
    emit_x <= issue_emit & emit_enable;
  end

  // M: four products
  logic product_clk;
  logic signed [HALF_W-1:0] sample_re;
  logic signed [HALF_W-1:0] sample_im;
  logic signed [HALF_W-1:0] coef_re;
  logic signed [HALF_W-1:0] coef_im;
  logic signed [PRODUCT_W-1:0] product_rr;
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_ri;
  logic signed [PRODUCT_W-1:0] product_ir;
  logic [SAMPLE_W-1:0] sample_m;
  logic [1:0] source_m;
  logic [1:0] send_m;

  assign sample_re = sample_x[SAMPLE_W-1:HALF_W];
  assign sample_im = sample_x[HALF_W-1:0];
  assign coef_re = coef_x[SAMPLE_W-1:HALF_W];
  assign coef_im = coef_x[HALF_W-1:0];

  pea_clock_gate u_product_gate (
    .clk         (pe_clk),
    .enable      (mac_x),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr <= sample_re * coef_re;
    product_ii <= sample_im * coef_im;
    product_ri <= sample_re * coef_im;
    product_ir <= sample_im * coef_re;
    sample_m <= sample_x;
    source_m <= source_x;
    send_m <= send_x;
    emit_m <= emit_x;
  end

  // A: accumulator source
  logic [SWITCH_W-1:0] addend;
  logic [ACC_W-1:0] acc_re;
  logic [ACC_W-1:0] acc_im;

  always_comb begin
    case (source_m)
      SRC_ZERO:   addend = '0;
      SRC_ACC:    addend = {acc_re, acc_im};
      SRC_SWITCH: addend = switch_in;
      SRC_BCAST:  addend = broadcast;
    endcase
  end

  // A: three-input add
  // The products are ready early and the addend comes late through the
  // receive and source muxes. One carry-save row ahead of a single
  // carry-propagate adder keeps the switch path to one carry chain.
  logic [ACC_W-1:0] addend_re;
  logic [ACC_W-1:0] addend_im;
  logic [ACC_W-1:0] term_rr;
  logic [ACC_W-1:0] term_ii_inverted;
  logic [ACC_W-1:0] term_ri;
  logic [ACC_W-1:0] term_ir;
  logic [ACC_W-1:0] re_sum;
  logic [ACC_W-2:0] re_majority;
  logic [ACC_W-1:0] re_carry;
  logic [ACC_W-1:0] im_sum;
  logic [ACC_W-2:0] im_majority;
  logic [ACC_W-1:0] im_carry;
  logic [ACC_W-1:0] re_next;
  logic [ACC_W-1:0] im_next;

  assign addend_re = addend[SWITCH_W-1:ACC_W];
  assign addend_im = addend[ACC_W-1:0];
  assign term_rr = product_to_acc(product_rr);
  assign term_ii_inverted = ~product_to_acc(product_ii);
  assign term_ri = product_to_acc(product_ri);
  assign term_ir = product_to_acc(product_ir);

  assign re_sum = addend_re ^ term_rr ^ term_ii_inverted;
  assign re_majority = majority(addend_re[ACC_W-2:0], term_rr[ACC_W-2:0], term_ii_inverted[ACC_W-2:0]);
  assign im_sum = addend_im ^ term_ri ^ term_ir;
  assign im_majority = majority(addend_im[ACC_W-2:0], term_ri[ACC_W-2:0], term_ir[ACC_W-2:0]);

  // The subtraction's +1 goes into the free low bit of the real carry word.
  assign re_carry = {re_majority, 1'b1};
  assign im_carry = {im_majority, 1'b0};

  assign re_next = re_sum + re_carry;
  assign im_next = im_sum + im_carry;

  // A: accumulators
  logic acc_clk;

  pea_clock_gate u_acc_gate (
    .clk         (pe_clk),
    .enable      (mac_m | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= re_next;
      acc_im <= im_next;
    end
  end

  // A: switch output
  logic send_load;
  logic [SWITCH_W-1:0] sample_scaled;
  logic [SWITCH_W-1:0] switch_next;

  assign send_load = mac_m && (send_m == SEND_SUM || send_m == SEND_SAMPLE);
  assign sample_scaled = {sample_to_acc(sample_m[SAMPLE_W-1:HALF_W]), sample_to_acc(sample_m[HALF_W-1:0])};
  assign switch_next = send_m == SEND_SAMPLE ? sample_scaled : {re_next, im_next};

  // Two equal copies of the switch register, one placed at each tile edge,
  // so that neither neighbour waits for a wire across the whole tile. keep
  // stops synthesis from merging them.
  logic switch_east_clk;
  logic switch_west_clk;
  (* keep *) logic [SWITCH_W-1:0] switch_east_q;
  (* keep *) logic [SWITCH_W-1:0] switch_west_q;

  pea_clock_gate u_switch_east_gate (
    .clk         (pe_clk),
    .enable      (send_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (switch_east_clk)
  );

  pea_clock_gate u_switch_west_gate (
    .clk         (pe_clk),
    .enable      (send_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (switch_west_clk)
  );

  always_ff @(posedge switch_east_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_east_q <= '0;
    end else begin
      switch_east_q <= switch_next;
    end
  end

  always_ff @(posedge switch_west_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_west_q <= '0;
    end else begin
      switch_west_q <= switch_next;
    end
  end

  assign switch_east = switch_east_q;
  assign switch_west = switch_west_q;

  // R: rounded result of the accumulators just written
  logic result_clk;

  pea_clock_gate u_result_gate (
    .clk         (pe_clk),
    .enable      (emit_a),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {round_saturate(acc_re[ACC_W-1:HALF_W-2]), round_saturate(acc_im[ACC_W-1:HALF_W-2])};
  end

endmodule
