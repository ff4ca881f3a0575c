# pea_top_spares: the compact top of release 2.0 with spare cells and the tile with spares; the same limits as pea_top_compact

kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_cycles_per_output"
max = 5.0

# The whole outline, SRAMs included, stays under 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# The compact outline: at most 3.9 mm2, 15% below release 1.2's 4.587 mm2
[[goal]]
figure = "die_area_um2"
max = 3900000
