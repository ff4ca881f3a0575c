// Random bits through every scan chain

`timescale 1ns / 1ps

module pea_scan_shift #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int longest = 0;
  int cycles;
  int seed = 1;
  int count;
  bit failed = 1'b0;

  initial begin
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $error("the chain list is missing or names %0d chains, not %0d", count, CHAINS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Every chain gets at least its own length of bits out, so every flop
    // has held a checked bit.
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end

    // Drive and sample on the falling edge, after n rising edges.
    for (int edges = 1; edges < cycles; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edges - length[chain];
            end
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s  chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown%s",
               (wrong[chain] == 0 && checked[chain] >= length[chain]) ? "pass" : "FAIL",
               chain, length[chain], checked[chain], wrong[chain], unknown[chain],
               (first_wrong[chain] >= 0) ? $sformatf(", first at bit %0d", first_wrong[chain]) : "");
      failed |= wrong[chain] != 0 || checked[chain] < length[chain];
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
