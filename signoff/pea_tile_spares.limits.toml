# pea_tile_spares: the array tile of release 2.1, release 1.1's tile with spare cells; the same limits as pea_tile

kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# Outline at the frozen RTL: a core that the final standard cells fill to
# 68%, plus the core margins, with about 2% to spare on route-4's cell area
[[goal]]
figure = "die_area_um2"
max = 430000
