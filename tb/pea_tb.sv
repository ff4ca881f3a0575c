// Self-checking top-level testbench of pea_top, driven by the vectors in tests/cases.

`timescale 1ns / 1ps

`ifndef PEA_CASES
`define PEA_CASES "tests/cases"
`endif

module pea_tb;

  // record kinds, shared with model/gen_cases.py
  localparam logic [7:0] K_END = 8'h00;
  localparam logic [7:0] K_HEADER = 8'h01;
  localparam logic [7:0] K_BEAT = 8'h10;
  localparam logic [7:0] K_OP = 8'h20;
  localparam logic [7:0] K_SHIFT = 8'h30;
  localparam logic [7:0] K_SHIFT_PART = 8'h31;
  localparam logic [7:0] K_UPDATE = 8'h32;
  localparam logic [7:0] K_SETTLE = 8'h33;
  localparam logic [7:0] K_CAPTURE = 8'h34;
  localparam logic [7:0] K_READ = 8'h35;
  localparam logic [7:0] K_READ_WORD = 8'h36;
  localparam logic [7:0] K_WAIT_EDGE = 8'h37;
  localparam logic [7:0] K_CHAIN = 8'h38;
  localparam logic [7:0] K_CHAIN_CHECK = 8'h39;
  localparam logic [7:0] K_WAIT_OPS = 8'h40;
  localparam logic [7:0] K_WAIT_BEATS = 8'h41;
  localparam logic [7:0] K_WAIT_MARK = 8'h42;
  localparam logic [7:0] K_MARK = 8'h43;
  localparam logic [7:0] K_DELAY = 8'h44;
  localparam logic [7:0] K_DELAY_CLK = 8'h45;
  localparam logic [7:0] K_PHASE = 8'h46;
  localparam logic [7:0] K_FIGURE = 8'h47;
  localparam logic [7:0] K_OUTPUT_HOLD = 8'h48;
  localparam logic [7:0] K_READ_AFTER = 8'h49;
  localparam logic [7:0] K_BEAT_AFTER = 8'h4a;
  localparam logic [7:0] K_CORE_ASSERT = 8'h50;
  localparam logic [7:0] K_CORE_RELEASE = 8'h51;
  localparam logic [7:0] K_RING_ASSERT = 8'h52;
  localparam logic [7:0] K_RING_RELEASE = 8'h53;
  localparam logic [7:0] K_RESET_AT = 8'h54;
  localparam logic [7:0] K_EXP_BEAT = 8'h60;
  localparam logic [7:0] K_EXP_RESET = 8'h61;
  localparam logic [7:0] K_EXP_CHOICE = 8'h62;
  localparam logic [7:0] K_EXP_MEASURE = 8'h63;
  localparam logic [7:0] K_EXP_SWITCH = 8'h64;
  localparam logic [7:0] K_EXP_OUTCOME = 8'h65;

  localparam logic [31:0] MAGIC = 32'h50454131;
  localparam int DEPTH = 16384;
  localparam int STREAM = 0;
  localparam int OPS = 1;
  localparam int RING = 2;
  localparam int EXPECT = 3;
  localparam int RING_BITS = 45;

  // capture of release 1.2, with clk at 153.6 MHz
  localparam int CAPTURE_CYCLES = 16;
  localparam int LOAD_EDGE_FIRST = 3;
  localparam int LOAD_EDGE_LAST = 4;

  // run flags
  localparam int OP_GAPS = 1;
  localparam int STREAM_GAPS = 2;
  localparam int OUTPUT_STALLS = 4;

  localparam int RESET_CYCLES = 24;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_LOW_MIN = 2;
  localparam int READY_LOW_MAX = 8;
  localparam int READY_DECODE_CYCLES = 2;
  localparam int DRAIN_CYCLES = 16;

  typedef logic [79:0] record_t;

  // design ports
  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // a ring stage of a block without the capture, placed between the host and the design
  bit chain = 1'b0;
  logic stage_out;
  logic [RING_BITS-1:0] stage_word;
  logic [RING_BITS-1:0] stage_shadow;

  pea_tb_ring_stage ring_stage (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(stage_out),
    .word(stage_word),
    .shadow(stage_shadow)
  );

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
    .ring_in(chain ? stage_out : ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run set-up
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 6.51;
  int unsigned run_flags = 0;
  longint watchdog_cycles = 0;
  bit loaded = 1'b0;
  bit failed = 1'b0;

  record_t stream_script [DEPTH];
  record_t op_script [DEPTH];
  record_t ring_script [DEPTH];
  record_t expect_script [DEPTH];

  // progress shared by the drivers
  longint cycle = 0;
  int ops_accepted = 0;
  int ops_total = 0;
  int beats_accepted = 0;
  int marks [3] = '{0, 0, 0};
  int reset_epoch = 0;
  bit started = 1'b0;
  bit stream_done = 1'b0;
  bit ops_done = 1'b0;
  bit ring_done = 1'b0;
  bit transfer_watch = 1'b0;
  bit ready_low_seen = 1'b0;
  bit boundary_watch = 1'b0;
  int boundary = -1;
  int boundary_low = 0;
  int boundary_candidate = 0;
  bit ready_upper_bound = 1'b1;
  longint last_accept_cycle = 0;
  bit drain_watch = 1'b0;
  bit drain_low = 1'b0;
  int read_after_first = -1;
  int read_after_last = -1;
  int beat_after_ops = -1;
  int ops_before_edge = 0;
  int output_hold = 0;

  int op_index = 1;
  int stream_index = 1;
  int ring_index = 1;
  int expect_index = 1;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s at %0d ns: %s", test_name, $time, reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [7:0] kind_of(record_t value);
    return value[79:72];
  endfunction

  function automatic logic [7:0] aux_of(record_t value);
    return value[71:64];
  endfunction

  function automatic logic [63:0] data_of(record_t value);
    return value[63:0];
  endfunction

  function automatic void check_header(record_t value, int script, string path);
    if (kind_of(value) !== K_HEADER || value[31:0] !== MAGIC || aux_of(value) !== 8'(script)) begin
      fail({path, " is missing or has no valid header"});
    end
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < DEPTH; index++) begin
      stream_script[index] = '0;
      op_script[index] = '0;
      ring_script[index] = '0;
      expect_script[index] = '0;
    end
    path = {`PEA_CASES, "/", test_name, "_stream.hex"};
    $readmemh(path, stream_script);
    check_header(stream_script[0], STREAM, path);
    path = {`PEA_CASES, "/", test_name, "_ops.hex"};
    $readmemh(path, op_script);
    check_header(op_script[0], OPS, path);
    path = {`PEA_CASES, "/", test_name, "_ring.hex"};
    $readmemh(path, ring_script);
    check_header(ring_script[0], RING, path);
    path = {`PEA_CASES, "/", test_name, "_expect.hex"};
    $readmemh(path, expect_script);
    check_header(expect_script[0], EXPECT, path);
    run_flags = 32'(op_script[0][47:32]);
    watchdog_cycles = longint'(op_script[0][63:48]) * 1024;
    loaded = 1'b1;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #20 clk_ring = ~clk_ring;

  // power-up reset of both domains
  initial begin
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    wait (cycle >= longint'(RESET_CYCLES));
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  function automatic bit wait_done(record_t value);
    int count;
    count = int'(data_of(value));
    case (kind_of(value))
      K_WAIT_OPS: return ops_accepted >= count;
      K_WAIT_BEATS: return beats_accepted >= count;
      default: return marks[int'(aux_of(value))] >= count;
    endcase
  endfunction

  function automatic int draw_gap(int flag);
    if ((run_flags & flag) == 0) begin
      return 0;
    end
    if ($urandom_range(63) == 0) begin
      return $urandom_range(120, 20);
    end
    return ($urandom_range(3) == 0) ? $urandom_range(4, 1) : 0;
  endfunction

  // operation port driver
  int op_delay = -1;
  int op_gap = 0;
  bit op_due = 1'b0;

  function automatic void op_step();
    record_t value;
    if (op_valid) begin
      return;
    end
    forever begin
      value = op_script[op_index];
      case (kind_of(value))
        K_OP: begin
          if (op_gap > 0) begin
            op_gap--;
            return;
          end
          op_data = value[31:0];
          op_valid = 1'b1;
          return;
        end
        K_WAIT_OPS, K_WAIT_BEATS, K_WAIT_MARK: begin
          if (!wait_done(value)) begin
            return;
          end
          op_index++;
        end
        K_MARK: begin
          marks[OPS]++;
          op_index++;
        end
        K_DELAY: begin
          if (op_delay < 0) begin
            op_delay = int'(data_of(value));
          end
          if (op_delay > 0) begin
            op_delay--;
            return;
          end
          op_delay = -1;
          op_index++;
        end
        K_FIGURE: begin
          if (aux_of(value) == 8'd0) begin
            $display("FIGURE power_from_ns %0d", $time);
          end else begin
            $display("FIGURE power_to_ns %0d", $time);
          end
          op_index++;
        end
        K_OUTPUT_HOLD: begin
          output_hold = int'(data_of(value));
          op_index++;
        end
        K_READ_AFTER: begin
          read_after_first = int'(value[63:32]);
          read_after_last = int'(value[31:0]);
          op_index++;
        end
        K_PHASE: return;
        K_END: begin
          ops_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("operation record %0d has kind %h", op_index, kind_of(value)));
          return;
        end
      endcase
    end
  endfunction

  // stream input driver
  int stream_delay = -1;
  int stream_gap = 0;
  bit stream_due = 1'b0;
  bit stream_due_coefficient = 1'b0;
  bit stream_due_first = 1'b0;
  longint last_coefficient_cycle = -10;

  function automatic void stream_step();
    record_t value;
    if (s_axis_tvalid) begin
      return;
    end
    forever begin
      value = stream_script[stream_index];
      case (kind_of(value))
        K_BEAT: begin
          if (stream_gap > 0) begin
            stream_gap--;
            return;
          end
          s_axis_tdata = data_of(value);
          s_axis_tlast = value[64];
          s_axis_tuser = value[65];
          s_axis_tvalid = 1'b1;
          return;
        end
        K_WAIT_OPS, K_WAIT_BEATS, K_WAIT_MARK: begin
          if (!wait_done(value)) begin
            return;
          end
          stream_index++;
        end
        K_MARK: begin
          marks[STREAM]++;
          stream_index++;
        end
        K_DELAY: begin
          if (stream_delay < 0) begin
            stream_delay = int'(data_of(value));
          end
          if (stream_delay > 0) begin
            stream_delay--;
            return;
          end
          stream_delay = -1;
          stream_index++;
        end
        K_BEAT_AFTER: begin
          beat_after_ops = int'(data_of(value));
          stream_index++;
        end
        K_PHASE: return;
        K_END: begin
          stream_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("stream record %0d has kind %h", stream_index, kind_of(value)));
          return;
        end
      endcase
    end
  endfunction

  // output checker
  int choice_end = -1;
  int choice_resume = -1;
  int measure_results = 0;
  int measure_cycles_per_output = 0;
  longint measure_from = -1;
  int beats_seen = 0;
  int output_stall = 0;
  bit output_due = 1'b0;
  logic [63:0] output_data = '0;
  logic output_last = 1'b0;

  function automatic void expect_settle();
    record_t value;
    forever begin
      if (expect_index == choice_end) begin
        expect_index = choice_resume;
        choice_end = -1;
      end
      value = expect_script[expect_index];
      if (kind_of(value) != K_EXP_MEASURE) begin
        return;
      end
      measure_results = int'(value[31:0]);
      measure_cycles_per_output = int'(value[63:32]);
      expect_index++;
    end
  endfunction

  // what an expected beat shows, for the failure message
  function automatic string beat_note(record_t value);
    case (value[69:67])
      3'd1: return ", the result of a coefficient that a CLOAD took after its block's first beat";
      3'd2: return {", the result of a word offered as rst_n ended inside a configuration",
                    " transfer, which must wait for the new word and run under it"};
      3'd3: return {", the result of a CLOAD taken while a coefficient block waited behind",
                    " a sample block, which must load the bank's earlier word"};
      default: return "";
    endcase
  endfunction

  function automatic bit beat_matches(record_t value, logic [63:0] data, logic last);
    return kind_of(value) == K_EXP_BEAT && data === data_of(value) && last === value[64];
  endfunction

  function automatic void select_outcome(record_t value);
    int base;
    int count;
    int index;
    int chosen;
    base = int'(value[31:0]);
    count = int'(value[63:32]);
    if (boundary < 0) begin
      fail("outputs that depend on a configuration transfer came before op_ready fell for it");
      return;
    end
    if (boundary < base || boundary - base >= count) begin
      fail($sformatf("op_ready fell for the transfer after operation %0d, outside %0d to %0d",
                     boundary, base, base + count - 1));
      return;
    end
    $display("the configuration took effect after operation %0d", boundary);
    index = expect_index + 1;
    chosen = -1;
    for (int outcome = 0; outcome < count; outcome++) begin
      if (outcome == boundary - base) begin
        chosen = index;
      end
      index += 1 + int'(data_of(expect_script[index]));
    end
    choice_resume = index;
    choice_end = chosen + 1 + int'(data_of(expect_script[chosen]));
    expect_index = chosen + 1;
    boundary = -1;
  endfunction

  function automatic void output_check(logic [63:0] data, logic last);
    record_t value;
    int old_count;
    int new_count;
    longint cycles;
    expect_settle();
    value = expect_script[expect_index];

    // a configuration that may have been cancelled: the first beat tells which one holds
    if (kind_of(value) == K_EXP_CHOICE) begin
      old_count = int'(value[31:0]);
      new_count = int'(value[63:32]);
      choice_resume = expect_index + 1 + old_count + new_count;
      if (beat_matches(expect_script[expect_index + 1], data, last)) begin
        choice_end = expect_index + 1 + old_count;
        expect_index = expect_index + 1;
        $display("the array kept its configuration (output beat %0d)", beats_seen);
      end else begin
        choice_end = choice_resume;
        expect_index = expect_index + 1 + old_count;
        $display("the array took the new configuration (output beat %0d)", beats_seen);
      end
      value = expect_script[expect_index];
    end

    // a configuration taken under traffic: the outcome follows the operation count
    // at which op_ready fell
    if (kind_of(value) == K_EXP_SWITCH) begin
      select_outcome(value);
      expect_settle();
      value = expect_script[expect_index];
    end

    case (kind_of(value))
      K_EXP_BEAT: begin
        if (!beat_matches(value, data, last)) begin
          fail($sformatf("output beat %0d is %h last %b, expected %h last %b%s (record %0d)",
                         beats_seen, data, last, data_of(value), value[64], beat_note(value),
                         expect_index));
        end
      end
      K_EXP_RESET: fail($sformatf("output beat %0d (%h) where only a reset was expected", beats_seen, data));
      K_END: fail($sformatf("output beat %0d (%h) after the last expected one", beats_seen, data));
      default: fail($sformatf("expected-output record %0d has kind %h", expect_index, kind_of(value)));
    endcase

    // throughput over the marked window
    if (value[65]) begin
      measure_from = cycle;
    end
    if (value[66]) begin
      cycles = cycle - measure_from;
      $display("FIGURE cycles_per_output %0d.%03d", cycles / longint'(measure_results),
               (cycles * 1000 / longint'(measure_results)) % 1000);
      if (cycles != longint'(measure_results) * measure_cycles_per_output) begin
        fail($sformatf("%0d results took %0d cycles, expected %0d a result", measure_results,
                       cycles, measure_cycles_per_output));
      end
    end
    beats_seen++;
    expect_index++;
  endfunction

  function automatic record_t script_record(int script, int index);
    case (script)
      STREAM: return stream_script[index];
      OPS: return op_script[index];
      default: return expect_script[index];
    endcase
  endfunction

  function automatic int next_record(int script, int index, logic [7:0] kind);
    while (kind_of(script_record(script, index)) != kind) begin
      if (kind_of(script_record(script, index)) == K_END) begin
        fail("a reset of the clk domain that the scripts do not expect");
        return index;
      end
      index++;
    end
    return index;
  endfunction

  function automatic void core_reset_seen();
    int index;
    expect_settle();
    choice_end = -1;
    index = next_record(EXPECT, expect_index, K_EXP_RESET);
    if (aux_of(expect_script[index]) == 8'd1 && index != expect_index) begin
      fail($sformatf("outputs from record %0d on were lost in a reset%s", expect_index,
                     beat_note(expect_script[expect_index])));
    end
    expect_index = index + 1;
    op_index = next_record(OPS, op_index, K_PHASE) + 1;
    ready_upper_bound = aux_of(op_script[op_index - 1]) == 8'd0;
    stream_index = next_record(STREAM, stream_index, K_PHASE) + 1;
    op_delay = -1;
    stream_delay = -1;
    beat_after_ops = -1;
    op_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    ops_accepted = 0;
    beats_accepted = 0;
  endfunction

  // port rules around a reset of the clk domain
  function automatic int ready_after_reset(logic ready, int low_count, string port, bit judged);
    if (low_count < 0) begin
      return low_count;
    end
    if (ready) begin
      if (low_count < READY_LOW_MIN) begin
        fail($sformatf("%s rose %0d cycles after reset, at least %0d expected", port, low_count,
                       READY_LOW_MIN));
      end
      return -1;
    end
    if (ready_upper_bound && judged && low_count >= READY_LOW_MAX) begin
      fail($sformatf("%s still low %0d cycles after reset", port, low_count + 1));
    end
    return low_count + 1;
  endfunction

  int epoch_seen = 0;
  bit reset_before = 1'b1;
  int op_ready_low = -1;
  int stream_ready_low = -1;
  bit output_stalled = 1'b0;
  logic [63:0] output_data_before = '0;
  logic output_last_before = 1'b0;
  longint last_progress = 0;
  int finish_wait = -1;

  // Inputs change only on the falling edge of clk, and outputs are judged there, so a
  // transfer is known half a cycle before the rising edge that takes it.
  always @(negedge clk) begin
    if (loaded && !rst_n) begin
      started = 1'b1;
    end
    if (started && !failed) begin
      cycle++;

      // transfers on the last rising edge
      ops_before_edge = ops_accepted;
      if (op_due) begin
        op_due = 1'b0;
        ops_accepted++;
        ops_total++;
        op_index++;
        op_valid = 1'b0;
        op_gap = draw_gap(OP_GAPS);
        last_progress = cycle;
        last_accept_cycle = cycle;
        if (read_after_last >= 0 && beats_accepted < read_after_last) begin
          fail($sformatf("a read was accepted before its bank was full (%0d of %0d beats taken)",
                         beats_accepted - read_after_first, read_after_last - read_after_first));
        end
        read_after_first = -1;
        read_after_last = -1;
      end
      if (stream_due) begin
        stream_due = 1'b0;
        if (stream_due_coefficient && !stream_due_first && cycle - last_coefficient_cycle < 2) begin
          fail("coefficient beats accepted on consecutive cycles");
        end
        if (stream_due_coefficient) begin
          last_coefficient_cycle = cycle;
        end
        // A block behind a sample block that waits for its bank must not start
        // before the operation that releases the bank was accepted.
        if (beat_after_ops >= 0 && ops_before_edge < beat_after_ops) begin
          fail($sformatf("a beat behind a waiting sample block was taken before operation %0d freed its bank",
                         beat_after_ops));
        end
        beat_after_ops = -1;
        beats_accepted++;
        stream_index++;
        s_axis_tvalid = 1'b0;
        stream_gap = draw_gap(STREAM_GAPS);
        last_progress = cycle;
      end
      if (output_due) begin
        output_due = 1'b0;
        output_check(output_data, output_last);
        last_progress = cycle;
      end

      // a reset of the clk domain moves every script to its next phase
      if (epoch_seen != reset_epoch) begin
        epoch_seen = reset_epoch;
        core_reset_seen();
      end

      // port rules
      if (!rst_n) begin
        if (op_ready !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
          fail($sformatf("ready or valid not low in reset (op_ready %b s_axis_tready %b m_axis_tvalid %b)",
                         op_ready, s_axis_tready, m_axis_tvalid));
        end
        op_ready_low = 0;
        stream_ready_low = 0;
        output_stalled = 1'b0;
      end else begin
        if ($isunknown({op_ready, s_axis_tready, m_axis_tvalid, ring_out})) begin
          fail("a control output is unknown after reset");
        end
        // the upper bound holds only for a word that needs no bank, block or FIFO entry
        op_ready_low = ready_after_reset(op_ready, op_ready_low, "op_ready",
                                         op_valid && (op_data[31:29] == 3'd3 ||
                                                      (op_data[31:29] <= 3'd1 && !op_data[15] &&
                                                       !op_data[14] && !op_data[7])));
        stream_ready_low = ready_after_reset(s_axis_tready, stream_ready_low, "s_axis_tready",
                                             s_axis_tvalid);
        if (output_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== output_data_before ||
                               m_axis_tlast !== output_last_before)) begin
          fail("an m_axis beat changed or was withdrawn before it was taken");
        end
        if (m_axis_tvalid === 1'b0 && (m_axis_tdata !== output_data_before ||
                                       m_axis_tlast !== output_last_before)) begin
          fail(reset_before ? "m_axis_tdata or m_axis_tlast not zero after reset" :
                              "m_axis_tdata or m_axis_tlast changed while m_axis_tvalid was low");
        end
      end
      reset_before = !rst_n;
      // The transfer holds op_ready low through the drain. A low of one or two cycles
      // is the port decoding the presented word, so it does not mark the boundary.
      if (boundary_watch && op_ready === 1'b1) begin
        boundary_low = 0;
      end else if (boundary_watch) begin
        if (boundary_low == 0) begin
          boundary_candidate = ops_accepted;
        end
        boundary_low++;
        if (boundary_low > READY_DECODE_CYCLES) begin
          boundary = boundary_candidate;
          boundary_watch = 1'b0;
        end
      end
      if (transfer_watch && op_ready !== 1'b1) begin
        ready_low_seen = 1'b1;
      end

      // the rise of op_ready after a transfer, timed from the last accepted word
      if (drain_watch && op_ready !== 1'b1) begin
        drain_low = 1'b1;
      end else if (drain_watch && drain_low) begin
        drain_watch = 1'b0;
        if (cycle - last_accept_cycle < longint'(DRAIN_CYCLES)) begin
          fail($sformatf("op_ready rose %0d cycles after an accepted word, inside a transfer's drain of %0d",
                         cycle - last_accept_cycle, DRAIN_CYCLES));
        end
      end

      // output stalls
      if (output_hold > 0) begin
        output_hold--;
        m_axis_tready = 1'b0;
      end else if ((run_flags & OUTPUT_STALLS) == 0) begin
        m_axis_tready = 1'b1;
      end else if (output_stall > 0) begin
        output_stall--;
        m_axis_tready = 1'b0;
      end else if ($urandom_range(99) == 0) begin
        output_stall = $urandom_range(150, 20);
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = $urandom_range(2) != 0;
      end

      // next words on the input ports, with noise on idle buses
      op_step();
      stream_step();
      if (!op_valid) begin
        op_data = $urandom;
      end
      if (!s_axis_tvalid) begin
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tlast = 1'($urandom);
        s_axis_tuser = 1'($urandom);
      end

      // transfers due on the next rising edge
      op_due = op_valid && op_ready === 1'b1;
      stream_due = s_axis_tvalid && s_axis_tready === 1'b1;
      stream_due_coefficient = stream_script[stream_index][66];
      stream_due_first = stream_script[stream_index][67];
      output_due = m_axis_tvalid === 1'b1 && m_axis_tready;
      output_data = m_axis_tdata;
      output_last = m_axis_tlast;
      output_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
      // the data must read zero once the reset ends, which the hold rule then checks
      output_data_before = rst_n ? m_axis_tdata : '0;
      output_last_before = rst_n ? m_axis_tlast : 1'b0;

      // end of the run and the watchdogs
      expect_settle();
      if (ops_done && stream_done && ring_done && kind_of(expect_script[expect_index]) == K_END) begin
        if (finish_wait < 0) begin
          finish_wait = 200;
        end else if (finish_wait == 0) begin
          $display("%0d cycles, %0d operations accepted, %0d output beats checked", cycle,
               ops_total, beats_seen);
          $display("BENCH PASS");
          $finish;
        end else begin
          finish_wait--;
        end
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: operation %0d, stream %0d, ring %0d, output %0d",
                       cycle, op_index, stream_index, ring_index, expect_index));
      end
      if (cycle - last_progress > longint'(STALL_LIMIT) && !(ops_done && stream_done && ring_done)) begin
        fail($sformatf("no transfer for %0d cycles: operation %0d, stream %0d, ring %0d, output %0d",
                       STALL_LIMIT, op_index, stream_index, ring_index, expect_index));
      end
    end
  end

  // ring host on clk_ring
  logic [RING_BITS-1:0] ring_model = '0;
  bit ring_known = 1'b1;
  int ring_zero_left = 0;

  task automatic ring_bit(logic value);
    @(negedge clk_ring);
    if (ring_zero_left > 0) begin
      if (ring_out !== 1'b0) begin
        fail("ring_out not zero after the ring's reset");
      end
      ring_zero_left--;
    end else if (ring_known && ring_out !== ring_model[RING_BITS-1]) begin
      fail($sformatf("ring_out is %b, the shift register held %b", ring_out, ring_model[RING_BITS-1]));
    end
    ring_model = {ring_model[RING_BITS-2:0], value};
    ring_shift = 1'b1;
    ring_in = value;
  endtask

  task automatic ring_word(logic [RING_BITS-1:0] word, int pad, int bits);
    for (int index = 0; index < pad; index++) begin
      ring_bit(1'b0);
    end
    for (int index = RING_BITS - 1; index >= RING_BITS - bits; index--) begin
      ring_bit(word[index]);
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 1'b0;
    ring_model = '0;
    ring_known = 1'b0;
    transfer_watch = 1'b0;
    // shifts offered during the reset must be refused
    ring_shift = 1'b1;
    ring_in = 1'b1;
  endtask

  // clk_ring edges, and the count at the last capture edge
  longint ring_edges = 0;
  longint capture_edge = 0;
  bit captured = 1'b0;

  always @(posedge clk_ring) begin
    ring_edges++;
  end

  // The load shows on ring_out when it changes bit 44, which the scripts arrange.
  task automatic load_watch(logic loaded);
    int load_edge;
    load_edge = 0;
    for (int index = 1; index <= CAPTURE_CYCLES; index++) begin
      @(negedge clk_ring);
      if (load_edge == 0 && ring_out === loaded) begin
        load_edge = index;
      end else if (load_edge == 0 && ring_out !== !loaded) begin
        fail($sformatf("ring_out is %b before the capture's load", ring_out));
      end else if (load_edge != 0 && ring_out !== loaded) begin
        fail($sformatf("ring_out changed again %0d edges after the capture edge", index));
      end
    end
    if (load_edge == 0) begin
      fail($sformatf("no load within %0d edges of the capture edge", CAPTURE_CYCLES));
    end else if (load_edge < LOAD_EDGE_FIRST || load_edge > LOAD_EDGE_LAST) begin
      fail($sformatf("the capture loaded on edge %0d after the capture edge, expected %0d or %0d",
                     load_edge, LOAD_EDGE_FIRST, LOAD_EDGE_LAST));
    end
  endtask

  // A capture edge, then the host's program for the edges after it: three bits an
  // edge (shift, update, ring_in) from bit 0 on, and the number of edges in bits 55:48.
  task automatic ring_capture(record_t value);
    logic [2:0] step;
    @(negedge clk_ring);
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_in = value[64];
    @(posedge clk_ring);
    #1;
    capture_edge = ring_edges;
    captured = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_known = 1'b0;
    ring_zero_left = 0;
    if (value[65]) begin
      fork
        load_watch(value[66]);
      join_none
    end
    for (int index = 1; index <= int'(value[55:48]); index++) begin
      step = value[3*index-1 -: 3];
      @(negedge clk_ring);
      ring_shift = step[0];
      ring_update = step[1];
      ring_in = step[2];
      @(posedge clk_ring);
      #1;
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_in = 1'b0;
    end
  endtask

  // 45 shifts that read the shift register; it must hold one of the words that follow
  task automatic ring_read(record_t value);
    logic [RING_BITS-1:0] word;
    int count;
    int matched;
    count = int'(aux_of(value));
    for (int index = RING_BITS - 1; index >= 0; index--) begin
      @(negedge clk_ring);
      word[index] = ring_out;
      ring_shift = 1'b1;
      ring_in = value[index];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    matched = 0;
    for (int index = count; index >= 1; index--) begin
      if (word === ring_script[ring_index + index][RING_BITS-1:0]) begin
        matched = index;
      end
    end
    if (matched == 0) begin
      fail($sformatf("%s %h, expected %h%s", captured ? "the capture read back" : "read back", word,
                     ring_script[ring_index + 1][RING_BITS-1:0],
                     count > 1 ? $sformatf(" or one of %0d more", count - 1) : ""));
    end else if (count > 1) begin
      $display("read back %h, outcome %0d of %0d", word, matched, count);
    end
    ring_index += count;
    captured = 1'b0;
    ring_model = value[RING_BITS-1:0];
    ring_known = !chain;
    ring_zero_left = 0;
  endtask

  initial begin : ring_host
    record_t value;
    wait (loaded && started && rst_ring_n);
    ring_idle(8);
    forever begin
      value = ring_script[ring_index];
      case (kind_of(value))
        K_SHIFT: begin
          ring_word(value[RING_BITS-1:0], int'(aux_of(value)), RING_BITS);
          if (aux_of(value) >= 8'd4) begin
            ring_known = 1'b1;
          end
        end
        K_SHIFT_PART: ring_word(value[RING_BITS-1:0], 0, int'(aux_of(value)));
        K_UPDATE: begin
          @(negedge clk_ring);
          ring_update = 1'b1;
          if (!transfer_watch) begin
            ready_low_seen = 1'b0;
          end
          transfer_watch = 1'b1;
          // aux 2 notes the operation count at which op_ready falls for this transfer
          if (aux_of(value) == 8'd2) begin
            boundary = -1;
            boundary_low = 0;
            boundary_watch = 1'b1;
          end
          // aux 1 resets the ring 1 ns after the edge that takes the update
          if (aux_of(value) == 8'd1) begin
            @(posedge clk_ring);
            #1;
            ring_reset_assert();
          end
          // aux 3 marks the first clk edge after the edge that takes the update,
          // and times the drain
          if (aux_of(value) == 8'd3) begin
            @(posedge clk_ring);
            @(posedge clk);
            #1;
            marks[RING]++;
            drain_low = 1'b0;
            drain_watch = 1'b1;
          end
          @(negedge clk_ring);
          ring_update = 1'b0;
        end
        K_CAPTURE: ring_capture(value);
        K_READ: ring_read(value);
        K_WAIT_EDGE: begin
          while (ring_edges - capture_edge < longint'(data_of(value))) begin
            @(posedge clk_ring);
            #1;
          end
        end
        K_RESET_AT: begin
          if (value[65]) begin
            repeat (int'(data_of(value))) @(posedge clk_ring);
          end else begin
            repeat (int'(data_of(value))) @(posedge clk);
          end
          if (int'(data_of(value)) > 0) begin
            #1;
          end
          if (value[64]) begin
            ring_reset_assert();
          end else begin
            rst_n = 1'b0;
            reset_epoch++;
          end
        end
        K_CHAIN: begin
          chain = value[64];
          ring_known = 1'b0;
        end
        K_CHAIN_CHECK: begin
          if (!value[64] && stage_shadow !== value[RING_BITS-1:0]) begin
            fail($sformatf("the other ring stage's shadow is %h, expected %h", stage_shadow,
                           value[RING_BITS-1:0]));
          end
          if (value[64] && stage_word !== value[RING_BITS-1:0]) begin
            fail($sformatf("the other ring stage holds %h, expected %h", stage_word,
                           value[RING_BITS-1:0]));
          end
        end
        K_SETTLE: begin
          ring_idle(int'(data_of(value)));
          if (aux_of(value) == 8'd1 && !ready_low_seen) begin
            fail("op_ready did not fall for a configuration transfer");
          end
          transfer_watch = 1'b0;
        end
        K_WAIT_OPS, K_WAIT_BEATS, K_WAIT_MARK: begin
          while (!wait_done(value)) begin
            @(negedge clk_ring);
          end
        end
        K_MARK: marks[RING]++;
        K_DELAY: ring_idle(int'(data_of(value)));
        K_DELAY_CLK: repeat (int'(data_of(value))) @(posedge clk);
        K_CORE_ASSERT: begin
          @(posedge clk);
          #1;
          rst_n = 1'b0;
          reset_epoch++;
        end
        K_CORE_RELEASE: begin
          @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
        K_RING_ASSERT: begin
          @(posedge clk_ring);
          #1;
          ring_reset_assert();
        end
        K_RING_RELEASE: begin
          @(posedge clk_ring);
          #1;
          rst_ring_n = 1'b1;
          ring_shift = 1'b0;
          ring_in = 1'b0;
          ring_zero_left = RING_BITS;
        end
        K_END: break;
        default: fail($sformatf("ring record %0d has kind %h", ring_index, kind_of(value)));
      endcase
      ring_index++;
    end
    ring_done = 1'b1;
  end

  always @(negedge clk_ring) begin
    if (started && !rst_ring_n && ring_out !== 1'b0) begin
      fail("ring_out not low in the ring's reset");
    end
  end

endmodule
