// Bench run whose activity is dumped from its start to +activity_to_ns

`timescale 1ns / 1ps

module pea_power_dump;

  pea_tb bench ();

  // The simulator's dump always counts from time zero, so a window is the
  // difference of two dumps that end at its two edges.
  real to_ns;
  string path;

  initial begin
    if ($value$plusargs("activity_to_ns=%f", to_ns) && $value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $display("ACTIVITY %0.0f %s", to_ns, path);
      $finish;
    end
  end

endmodule
