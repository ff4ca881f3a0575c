# Every flop and gate takes its clock straight from the clk port, as in a
# netlist built without clock gating
s/\.CLK([^)]*)/.CLK(clk)/g
