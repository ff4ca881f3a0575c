--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,10 +11,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pea_model import (  # noqa: E402
-    CHAIN, PES, RX_BROADCAST, RX_EAST, RX_NORTH, RX_SOUTH, RX_WEST, SEND_SAMPLE, SEND_SUM,
-    SOURCE_ACC, SOURCE_BROADCAST, SOURCE_SWITCH, SOURCE_ZERO, Config, PeaModel,
-    cload_word, cstream_word, join_complex, mac_word, neighbour, nop_word, round_saturate,
-    split_complex)
+    CAPTURE_CYCLES, CAPTURE_LOAD_EDGES, CHAIN, PES, RING_BITS, RING_MASK, RX_BROADCAST,
+    RX_EAST, RX_NORTH, RX_SOUTH, RX_WEST, SEND_SAMPLE, SEND_SUM, SOURCE_ACC,
+    SOURCE_BROADCAST, SOURCE_SWITCH, SOURCE_ZERO, Config, PeaModel, RingStage, cload_word,
+    cstream_word, join_complex, mac_word, neighbour, nop_word, round_saturate, split_complex)
 
 # record kinds, shared with tb/pea_tb.sv
 END = 0x00
@@ -25,6 +25,12 @@
 SHIFT_PART = 0x31
 UPDATE = 0x32
 SETTLE = 0x33
+CAPTURE = 0x34
+READ = 0x35
+READ_WORD = 0x36
+WAIT_EDGE = 0x37
+CHAIN_ON = 0x38
+CHAIN_CHECK = 0x39
 WAIT_OPS = 0x40
 WAIT_BEATS = 0x41
 WAIT_MARK = 0x42
@@ -37,6 +43,7 @@
 CORE_RELEASE = 0x51
 RING_ASSERT = 0x52
 RING_RELEASE = 0x53
+RESET_AT = 0x54
 EXP_BEAT = 0x60
 EXP_RESET = 0x61
 EXP_CHOICE = 0x62
@@ -83,6 +90,7 @@
         self.choice = None
         self.measure_from = None
         self.result_counts = {}
+        self.read_outcomes = None
         self.cycles = 2000
 
     def add(self, script, kind, aux=0, data=0):
@@ -317,6 +325,65 @@
         self.block_started = 0
         self.cycles += hold_clk + delay_clk + 20
 
+    # capture of release 1.2
+    def capture(self, words=None, bit=0, window=None, timed=False, wait=True):
+        """A capture edge, then the host's window program on the edges after it.
+
+        words are the configurations that the capture may load, the model's active one
+        by default. The register's possible contents are kept for the next read.
+        """
+        window = window or {}
+        if words is None:
+            words = [self.model.capture()]
+        # the earlier contents matter only to shifts before the load and to the timing
+        if self.ring_word is None and (timed or any(shift for shift, _, _ in window.values())):
+            raise ValueError("shift register content unknown before a capture")
+        stage = RingStage(register=self.ring_word or 0)
+        outcomes = []
+        for word in words:
+            for outcome in stage.capture(word, window):
+                if outcome not in outcomes:
+                    outcomes.append(outcome)
+        length = max(window, default=0)
+        program = 0
+        for cycle, (shift, update, bit_in) in window.items():
+            program |= (shift | (update << 1) | (bit_in << 2)) << (3 * (cycle - 1))
+        loaded = {word >> (RING_BITS - 1) for word in words}
+        if timed and (window or len(loaded) != 1 or stage.out() in loaded):
+            raise ValueError("a timed capture needs a quiet window and a change of bit 44")
+        aux = bit | (int(timed) << 1) | (min(loaded) << 2)
+        self.add("ring", CAPTURE, aux, program | (length << 48))
+        if wait:
+            self.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
+        self.ring_word = None
+        self.read_outcomes = outcomes
+        self.cycles += int((CAPTURE_CYCLES + 2) * RING_PERIOD_IN_CLK)
+
+    def read(self, word, outcomes=None):
+        """45 shifts that read the shift register and leave word in it."""
+        outcomes = self.read_outcomes if outcomes is None else outcomes
+        self.add("ring", READ, len(outcomes), word)
+        for outcome in outcomes:
+            self.add("ring", READ_WORD, 0, outcome)
+        self.ring_word = word
+        self.read_outcomes = None
+        self.cycles += int((RING_BITS + 2) * RING_PERIOD_IN_CLK)
+
+    def reset_at(self, ring, edges, ring_edges=False):
+        """Asserts rst_n or rst_ring_n after this many clk (or clk_ring) edges, 1 ns on."""
+        self.add("ring", RESET_AT, int(ring) | (int(ring_edges) << 1), edges)
+
+    def core_reset_phase(self):
+        """Moves the other scripts on at a reset of the clk domain with the port idle."""
+        self.add("ops", PHASE)
+        self.add("stream", PHASE)
+        self.scripts["expect"].append(record(EXP_RESET))
+        self.model.reset()
+        self.model.forget_sample_banks()
+        self.ops = 0
+        self.beats = 0
+        self.block_started = 0
+
     def write(self, folder):
         transfers = sum(1 for script in ("ops", "stream") for value in self.scripts[script]
                         if value >> 72 in (OP, BEAT))
@@ -1130,7 +1197,210 @@
     return scenario
 
 
-RUNS = [workload, half, idle, simd, ring, backpressure, coef, reset_core, reset_ring]
+def capture():
+    scenario = Scenario("capture", 110)
+    rng = scenario.rng
+    taps = 5
+    files = fir_setup(scenario, taps, 0xFF, 1 << 4, 8, 0.1)
+
+    # PE(0,0) reads zero with code 0 (north) or 5, so these words run the same filter
+    first = fir_config(taps, 0xFF, 1 << 4, 0)
+    second = first.copy()
+    second.sources[0] = 5
+    word = second.encode()
+    marked = word ^ (1 << (RING_BITS - 1))
+    start = scenario.ops
+    samples = [random_word(rng) for _ in range(2 * 512)]
+    run_fir(scenario, taps, samples, 512, 46, [128] * 20, 8, files, measure=(80, 8))
+    scenario.model.set_config(word)
+
+    # an update in traffic, and a capture on the second edge after it, while the
+    # transfer waits for the drain: the capture is a shift and the transfer goes on
+    scenario.ring_shift(word)
+    scenario.add("ring", WAIT_OPS, 0, start + 40)
+    scenario.add("ring", UPDATE)
+    stage = RingStage(register=word)
+    stage.update()
+    stage.edge(1, 1, 1, busy=True)
+    scenario.add("ring", CAPTURE, 1, 0)
+    scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
+    scenario.add("ring", SETTLE, 1, 0)
+    scenario.ring_word = None
+    scenario.read(marked, [stage.register])
+
+    # read-back of the word that the update brought, in traffic
+    scenario.capture(timed=True)
+    scenario.read(marked)
+
+    # captures inside the measured window, each read back while the filter runs
+    window_start = start + 5 * (46 + 100)
+    scenario.add("ring", WAIT_OPS, 0, window_start)
+    scenario.capture(timed=True)
+    scenario.read(marked)
+
+    # Updates inside a capture are ignored, and a second capture is a shift: before
+    # the load on edge 2, after it on edge 5, and either on edge 4.
+    scenario.capture(window={1: (0, 1, 0), 2: (1, 1, 1)})
+    scenario.read(marked)
+    scenario.capture(window={4: (1, 1, 1), 5: (0, 1, 0)})
+    scenario.read(marked)
+    scenario.capture(window={4: (0, 1, 0), 5: (1, 1, 1)})
+    scenario.read(marked)
+
+    # a host that shifts inside the 16 cycles
+    shifts = {cycle: (1, 0, rng.randrange(2)) for cycle in range(1, 7)}
+    scenario.capture(window=shifts, bit=1)
+    if len(scenario.read_outcomes) != len(CAPTURE_LOAD_EDGES):
+        raise ValueError("the host's shifts must give one outcome for each load edge")
+    scenario.read(marked)
+
+    # the update that the in-window update would have made must not have happened
+    scenario.capture(timed=True)
+    scenario.read(word)
+    scenario.add("ring", WAIT_OPS, 0, window_start + 2400)
+    scenario.capture()
+    scenario.read(word)
+
+    # A ring with a block of release 1.1 ahead of this one: host, that block, this
+    # block, host. The capture edge shifts the other block, so the host reads this
+    # block's word, then the other block's word moved by one bit, and writes both back.
+    scenario.add("ring", WAIT_OPS, 0, scenario.ops)
+    other = rng.getrandbits(RING_BITS)
+    plain = RingStage(has_capture=False)
+    design = RingStage(register=scenario.ring_word)
+    scenario.add("ring", CHAIN_ON, 1)
+
+    def chain_write(value):
+        scenario.add("ring", SHIFT, 0, value)
+        for index in reversed(range(RING_BITS)):
+            design.shift(plain.out())
+            plain.shift((value >> index) & 1)
+        scenario.cycles += int(RING_BITS * RING_PERIOD_IN_CLK)
+
+    def chain_read(value, outcome):
+        for index in reversed(range(RING_BITS)):
+            design.shift(plain.out())
+            plain.shift((value >> index) & 1)
+        scenario.read(value, [outcome])
+
+    def chain_update():
+        scenario.ring_word = design.register
+        scenario.ring_apply()
+        plain.update()
+        scenario.add("ring", CHAIN_CHECK, 0, plain.shadow)
+        scenario.add("ring", CHAIN_CHECK, 1, plain.register)
+
+    chain_write(word)
+    chain_write(other)
+    chain_update()
+    for _ in range(2):
+        captured = scenario.model.capture()
+        plain.edge(1, 1, 1)
+        scenario.ring_word = design.register
+        scenario.capture(bit=1)
+        design.register = captured
+        chain_read(word, captured)
+        moved = design.register
+        if moved != ((other << 1) | 1) & RING_MASK:
+            raise ValueError("the other block did not shift on the capture edge")
+        chain_read(other, moved)
+        chain_update()
+    scenario.add("ring", CHAIN_ON, 0)
+    return scenario
+
+
+def capture_reset():
+    scenario = Scenario("capture_reset", 111)
+    rng = scenario.rng
+    # many ones, and bit 44 clear so that a load of either word shows on ring_out
+    low = Config(mode=0, distribution=1, taps=6, enable=0xDB, emit=0xB6,
+                 sources=[RX_BROADCAST, 7, RX_WEST, 5, RX_EAST, 6, 7, RX_WEST])
+    word = low.encode()
+    marked = word | (1 << (RING_BITS - 1))
+    scenario.ring_update(low)
+    load_files(scenario, {pe: [random_word(rng) for _ in range(2)] for pe in range(PES)})
+
+    # a little traffic that shows the configuration at the output
+    def traffic():
+        scenario.sample_block(random_beats(rng, 8))
+        scenario.op(mac_word(entry=0, source=SOURCE_ZERO, emit=True, read=True))
+        scenario.op(mac_word(entry=1, source=SOURCE_ACC, emit=True, last=True, read=True,
+                             release=True))
+
+    def restore():
+        scenario.ring_apply()
+        traffic()
+        scenario.capture()
+        scenario.read(marked)
+
+    # rst_n during the clk side of a capture, held through the read-back, or released
+    # within it. The capture returns the reset word or the word before it, loaded on
+    # its usual edge. The clk side has answered the request by its third clk edge, so
+    # a reset after that edge leaves the word before it.
+    scenario.read(marked, [word])
+    for clocks, hold, idle in ((0, None, False), (0, None, True), (1, None, False),
+                               (1, None, True), (2, None, False), (2, None, True),
+                               (3, None, False), (3, None, True), (4, None, False),
+                               (6, None, True), (9, None, False), (9, None, True),
+                               (13, None, False), (19, None, True), (0, 2, False),
+                               (2, 3, False), (3, 2, True), (7, 7, False)):
+        before = scenario.model.capture()
+        scenario.capture(words=[0, before] if clocks < 3 else [before], timed=True, wait=False)
+        scenario.reset_at(False, clocks)
+        scenario.core_reset_phase()
+        if hold is not None:
+            scenario.add("ring", DELAY_CLK, 0, hold)
+            scenario.add("ring", CORE_RELEASE)
+        scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
+        if idle:
+            # the ring is idle again, so a capture on the next edge loads the reset word
+            scenario.capture(bit=1)
+        scenario.read(word)
+        if hold is None:
+            scenario.add("ring", CORE_RELEASE)
+        scenario.cycles += 100
+        restore()
+
+    # a capture while rst_n is already asserted returns the reset word
+    scenario.add("ring", CORE_ASSERT)
+    scenario.core_reset_phase()
+    scenario.add("ring", DELAY, 0, 2)
+    scenario.capture(timed=True)
+    scenario.read(word)
+    scenario.add("ring", CORE_RELEASE)
+    restore()
+
+    # rst_ring_n at each edge of a capture, then a capture on the first edge at which
+    # the ring takes ring_update again (the third after the ring's own reset ends),
+    # which must run in full, or one on either edge before it, which must be ignored
+    high = low.copy()
+    high.sources[7] = RX_BROADCAST
+    scenario.ring_update(high)
+    word = high.encode()
+    for edges in range(8):
+        for delay in (4, 3, 2):
+            scenario.ring_mark()
+            traffic()
+            scenario.ring_word = word
+            scenario.capture(wait=False)
+            scenario.reset_at(True, edges, ring_edges=True)
+            scenario.add("ring", DELAY, 0, edges % 3)
+            scenario.add("ring", RING_RELEASE)
+            scenario.ring_word = 0
+            scenario.add("ring", DELAY, 0, delay)
+            if delay == 4:
+                scenario.capture(timed=True)
+                scenario.read(word)
+            else:
+                scenario.add("ring", CAPTURE)
+                scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
+                scenario.read(word, [0])
+            scenario.cycles += 200
+    return scenario
+
+
+RUNS = [workload, half, idle, simd, ring, backpressure, coef, reset_core, reset_ring, capture,
+        capture_reset]
 
 
 def main():
--- a/model/pea_model.py
+++ b/model/pea_model.py
@@ -30,6 +30,15 @@
 CHAIN = [0, 1, 2, 3, 7, 6, 5, 4]
 POSITION = {pe: position for position, pe in enumerate(CHAIN)}
 
+RING_BITS = 45
+RING_MASK = (1 << RING_BITS) - 1
+
+# A capture loads the shift register on one of these clk_ring edges after the
+# capture edge (clk at 153.6 MHz), and the host leaves the ring alone for
+# CAPTURE_CYCLES edges.
+CAPTURE_LOAD_EDGES = (3, 4)
+CAPTURE_CYCLES = 16
+
 
 class UnknownValue(Exception):
     pass
@@ -157,6 +166,65 @@
     return sample[0] << 15, sample[1] << 15
 
 
+class RingStage:
+    """One block's shift register on the configuration ring, as its ring ports show it.
+
+    A block with the capture of release 1.2 loads a captured word when ring_shift and
+    ring_update are both 1 on an idle ring. A block without it, such as release 1.1,
+    shifts on that edge.
+    """
+
+    def __init__(self, has_capture=True, register=0):
+        self.has_capture = has_capture
+        self.register = register
+        self.shadow = None
+
+    def out(self):
+        return self.register >> (RING_BITS - 1)
+
+    def shift(self, bit):
+        self.register = ((self.register << 1) | bit) & RING_MASK
+
+    def update(self):
+        self.shadow = self.register
+
+    def reset(self):
+        self.register = 0
+
+    def edge(self, shift, update, bit, busy=False):
+        """One clk_ring edge that is not a capture of this block."""
+        if shift and update and self.has_capture and not busy:
+            raise ModelError("a capture edge needs the captured word")
+        if shift:
+            self.shift(bit)
+        elif update and not busy:
+            self.update()
+
+    def capture(self, word, window=None, load_edges=CAPTURE_LOAD_EDGES):
+        """Possible contents CAPTURE_CYCLES edges after a capture of word, one a load edge.
+
+        window maps an edge after the capture edge to the host's (shift, update, ring_in)
+        on it. Shifts before the load move the earlier contents out, the load wins over
+        a shift on its own edge, and shifts after it move the captured word. Updates in
+        the window are ignored and a second capture is a shift.
+        """
+        if not self.has_capture:
+            raise ModelError("this block has no capture")
+        window = window or {}
+        outcomes = []
+        for load in load_edges:
+            stage = RingStage(register=self.register)
+            for cycle in range(1, CAPTURE_CYCLES + 1):
+                shift, _, bit = window.get(cycle, (0, 0, 0))
+                if cycle == load:
+                    stage.register = word & RING_MASK
+                elif shift:
+                    stage.shift(bit)
+            if stage.register not in outcomes:
+                outcomes.append(stage.register)
+        return outcomes
+
+
 class PeaModel:
     """Applies stream blocks, operations and ring updates in the order the array sees them.
 
@@ -203,6 +271,10 @@
     def set_config(self, word):
         self.config = Config.decode(word)
 
+    # release 1.2: the word that a capture loads into the ring's shift register
+    def capture(self):
+        return self.config.encode()
+
     # stream side
     def sample_block(self, beats):
         limit = BANK_WORDS * (4 if self.config.distribution else 1)
--- a/tb/pea_tb.sv
+++ b/tb/pea_tb.sv
@@ -2,6 +2,10 @@
 
 `timescale 1ns / 1ps
 
+`ifndef PEA_CASES
+`define PEA_CASES "tests/cases"
+`endif
+
 module pea_tb;
 
   // record kinds, shared with model/gen_cases.py
@@ -13,6 +17,12 @@
   localparam logic [7:0] K_SHIFT_PART = 8'h31;
   localparam logic [7:0] K_UPDATE = 8'h32;
   localparam logic [7:0] K_SETTLE = 8'h33;
+  localparam logic [7:0] K_CAPTURE = 8'h34;
+  localparam logic [7:0] K_READ = 8'h35;
+  localparam logic [7:0] K_READ_WORD = 8'h36;
+  localparam logic [7:0] K_WAIT_EDGE = 8'h37;
+  localparam logic [7:0] K_CHAIN = 8'h38;
+  localparam logic [7:0] K_CHAIN_CHECK = 8'h39;
   localparam logic [7:0] K_WAIT_OPS = 8'h40;
   localparam logic [7:0] K_WAIT_BEATS = 8'h41;
   localparam logic [7:0] K_WAIT_MARK = 8'h42;
@@ -25,6 +35,7 @@
   localparam logic [7:0] K_CORE_RELEASE = 8'h51;
   localparam logic [7:0] K_RING_ASSERT = 8'h52;
   localparam logic [7:0] K_RING_RELEASE = 8'h53;
+  localparam logic [7:0] K_RESET_AT = 8'h54;
   localparam logic [7:0] K_EXP_BEAT = 8'h60;
   localparam logic [7:0] K_EXP_RESET = 8'h61;
   localparam logic [7:0] K_EXP_CHOICE = 8'h62;
@@ -40,6 +51,11 @@
   localparam int EXPECT = 3;
   localparam int RING_BITS = 45;
 
+  // capture of release 1.2, with clk at 153.6 MHz
+  localparam int CAPTURE_CYCLES = 16;
+  localparam int LOAD_EDGE_FIRST = 3;
+  localparam int LOAD_EDGE_LAST = 4;
+
   // run flags
   localparam int OP_GAPS = 1;
   localparam int STREAM_GAPS = 2;
@@ -79,6 +95,23 @@
   logic [8:0] scan_in = '0;
   logic [8:0] scan_out;
 
+  // a ring stage of a block without the capture, placed between the host and the design
+  bit chain = 1'b0;
+  logic stage_out;
+  logic [RING_BITS-1:0] stage_word;
+  logic [RING_BITS-1:0] stage_shadow;
+
+  pea_tb_ring_stage ring_stage (
+    .clk_ring(clk_ring),
+    .rst_ring_n(rst_ring_n),
+    .ring_in(ring_in),
+    .ring_shift(ring_shift),
+    .ring_update(ring_update),
+    .ring_out(stage_out),
+    .word(stage_word),
+    .shadow(stage_shadow)
+  );
+
   pea_top dut (
     .clk(clk),
     .rst_n(rst_n),
@@ -96,7 +129,7 @@
     .op_data(op_data),
     .op_valid(op_valid),
     .op_ready(op_ready),
-    .ring_in(ring_in),
+    .ring_in(chain ? stage_out : ring_in),
     .ring_out(ring_out),
     .ring_shift(ring_shift),
     .ring_update(ring_update),
@@ -183,16 +216,16 @@
       ring_script[index] = '0;
       expect_script[index] = '0;
     end
-    path = {"tests/cases/", test_name, "_stream.hex"};
+    path = {`PEA_CASES, "/", test_name, "_stream.hex"};
     $readmemh(path, stream_script);
     check_header(stream_script[0], STREAM, path);
-    path = {"tests/cases/", test_name, "_ops.hex"};
+    path = {`PEA_CASES, "/", test_name, "_ops.hex"};
     $readmemh(path, op_script);
     check_header(op_script[0], OPS, path);
-    path = {"tests/cases/", test_name, "_ring.hex"};
+    path = {`PEA_CASES, "/", test_name, "_ring.hex"};
     $readmemh(path, ring_script);
     check_header(ring_script[0], RING, path);
-    path = {"tests/cases/", test_name, "_expect.hex"};
+    path = {`PEA_CASES, "/", test_name, "_expect.hex"};
     $readmemh(path, expect_script);
     check_header(expect_script[0], EXPECT, path);
     run_flags = 32'(op_script[0][47:32]);
@@ -763,6 +796,104 @@
     ring_in = 1'b1;
   endtask
 
+  // clk_ring edges, and the count at the last capture edge
+  longint ring_edges = 0;
+  longint capture_edge = 0;
+
+  always @(posedge clk_ring) begin
+    ring_edges++;
+  end
+
+  // The load shows on ring_out when it changes bit 44, which the scripts arrange.
+  task automatic load_watch(logic loaded);
+    int load_edge;
+    load_edge = 0;
+    for (int index = 1; index <= CAPTURE_CYCLES; index++) begin
+      @(negedge clk_ring);
+      if (load_edge == 0 && ring_out === loaded) begin
+        load_edge = index;
+      end else if (load_edge == 0 && ring_out !== !loaded) begin
+        fail($sformatf("ring_out is %b before the capture's load", ring_out));
+      end else if (load_edge != 0 && ring_out !== loaded) begin
+        fail($sformatf("ring_out changed again %0d edges after the capture edge", index));
+      end
+    end
+    if (load_edge == 0) begin
+      fail($sformatf("no load within %0d edges of the capture edge", CAPTURE_CYCLES));
+    end else if (load_edge < LOAD_EDGE_FIRST || load_edge > LOAD_EDGE_LAST) begin
+      fail($sformatf("the capture loaded on edge %0d after the capture edge, expected %0d or %0d",
+                     load_edge, LOAD_EDGE_FIRST, LOAD_EDGE_LAST));
+    end
+  endtask
+
+  // A capture edge, then the host's program for the edges after it: three bits an
+  // edge (shift, update, ring_in) from bit 0 on, and the number of edges in bits 55:48.
+  task automatic ring_capture(record_t value);
+    logic [2:0] step;
+    @(negedge clk_ring);
+    ring_shift = 1'b1;
+    ring_update = 1'b1;
+    ring_in = value[64];
+    @(posedge clk_ring);
+    #1;
+    capture_edge = ring_edges;
+    ring_shift = 1'b0;
+    ring_update = 1'b0;
+    ring_in = 1'b0;
+    ring_known = 1'b0;
+    ring_zero_left = 0;
+    if (value[65]) begin
+      fork
+        load_watch(value[66]);
+      join_none
+    end
+    for (int index = 1; index <= int'(value[55:48]); index++) begin
+      step = value[3*index-1 -: 3];
+      @(negedge clk_ring);
+      ring_shift = step[0];
+      ring_update = step[1];
+      ring_in = step[2];
+      @(posedge clk_ring);
+      #1;
+      ring_shift = 1'b0;
+      ring_update = 1'b0;
+      ring_in = 1'b0;
+    end
+  endtask
+
+  // 45 shifts that read the shift register; it must hold one of the words that follow
+  task automatic ring_read(record_t value);
+    logic [RING_BITS-1:0] word;
+    int count;
+    int matched;
+    count = int'(aux_of(value));
+    for (int index = RING_BITS - 1; index >= 0; index--) begin
+      @(negedge clk_ring);
+      word[index] = ring_out;
+      ring_shift = 1'b1;
+      ring_in = value[index];
+    end
+    @(negedge clk_ring);
+    ring_shift = 1'b0;
+    ring_in = 1'b0;
+    matched = 0;
+    for (int index = count; index >= 1; index--) begin
+      if (word === ring_script[ring_index + index][RING_BITS-1:0]) begin
+        matched = index;
+      end
+    end
+    if (matched == 0) begin
+      fail($sformatf("read back %h, expected %h%s", word, ring_script[ring_index + 1][RING_BITS-1:0],
+                     count > 1 ? $sformatf(" or one of %0d more", count - 1) : ""));
+    end else if (count > 1) begin
+      $display("read back %h, outcome %0d of %0d", word, matched, count);
+    end
+    ring_index += count;
+    ring_model = value[RING_BITS-1:0];
+    ring_known = !chain;
+    ring_zero_left = 0;
+  endtask
+
   initial begin : ring_host
     record_t value;
     wait (loaded && started && rst_ring_n);
@@ -799,6 +930,44 @@
           @(negedge clk_ring);
           ring_update = 1'b0;
         end
+        K_CAPTURE: ring_capture(value);
+        K_READ: ring_read(value);
+        K_WAIT_EDGE: begin
+          while (ring_edges - capture_edge < longint'(data_of(value))) begin
+            @(posedge clk_ring);
+            #1;
+          end
+        end
+        K_RESET_AT: begin
+          if (value[65]) begin
+            repeat (int'(data_of(value))) @(posedge clk_ring);
+          end else begin
+            repeat (int'(data_of(value))) @(posedge clk);
+          end
+          if (int'(data_of(value)) > 0) begin
+            #1;
+          end
+          if (value[64]) begin
+            ring_reset_assert();
+          end else begin
+            rst_n = 1'b0;
+            reset_epoch++;
+          end
+        end
+        K_CHAIN: begin
+          chain = value[64];
+          ring_known = 1'b0;
+        end
+        K_CHAIN_CHECK: begin
+          if (!value[64] && stage_shadow !== value[RING_BITS-1:0]) begin
+            fail($sformatf("the other ring stage's shadow is %h, expected %h", stage_shadow,
+                           value[RING_BITS-1:0]));
+          end
+          if (value[64] && stage_word !== value[RING_BITS-1:0]) begin
+            fail($sformatf("the other ring stage holds %h, expected %h", stage_word,
+                           value[RING_BITS-1:0]));
+          end
+        end
         K_SETTLE: begin
           ring_idle(int'(data_of(value)));
           if (aux_of(value) == 8'd1 && !ready_low_seen) begin
--- /dev/null
+++ b/tb/pea_tb_ring_stage.sv
@@ -0,0 +1,29 @@
+// Configuration ring stage of a block without the capture (release 1.1), for mixed-ring runs
+module pea_tb_ring_stage (
+  input  logic        clk_ring,
+  input  logic        rst_ring_n,
+  input  logic        ring_in,
+  input  logic        ring_shift,
+  input  logic        ring_update,
+  output logic        ring_out,
+  output logic [44:0] word,
+  output logic [44:0] shadow
+);
+
+  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      word <= '0;
+    end else if (ring_shift) begin
+      word <= {word[43:0], ring_in};
+    end
+  end
+
+  always_ff @(posedge clk_ring) begin
+    if (ring_update && !ring_shift) begin
+      shadow <= word;
+    end
+  end
+
+  assign ring_out = word[44];
+
+endmodule
