# pea_tile with spare cells (release 2.1): release 1.1's routed tile, as
# release 2.0 uses it, with the spare groups of the specification's section
# "Spare cells" added by the spare stage. Limits as pea_tile's.
include = "signoff/pea_tile_spares.limits.toml"
design = "designs/pea_tile.json"

[files]
synth = "build/tile/synth/pea_tile.v"
def = "build/tile_spares/final.def"
gds = "build/tile_spares/final.gds"

[[mode]]
name = "func"
sdc = ["flow/pea_tile.sdc"]
vars = { PEA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pea_tile.sdc"]
vars = { PEA_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

# The tile's port budgets are its share of the flat switch, feed and result
# paths, derived in the specification.
[[timing.port]]
name = "sw_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.46]
output_ns = [0.0, 5.21]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.00]
output_ns = [0.0, 4.31]
driver = "sg13g2_buf_4"
load_ff = 10

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Over 10,000 cells the kit's extra rules are what a release leaves out; on
# one core they take over an hour for the tile alone.
[decks]
extra_rules = false

# The release's routed tile is the start. The spares are the only cells
# added; no release cell may move or go, and the clock tree keeps its cells,
# places and sinks but for the spare flops that its leaves take.
[frozen]
start = "build/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare_*: the spare groups of the specification's section Spare cells (gates, a flop in about every second group, their ties), added for metal-only ECOs; each spare flop is a new sink of a clock leaf with room, and every spare input is tied low, so no release cell's function changes"

# Goals from the stage's plan (plan.txt of the plan-only run), set before
# the first sign-off run: no start cell moved or removed, and the nets
# rerouted bounded by the plan's 53 changed nets (25 tie nets, 13 clock
# leaves that take a spare flop, 15 nets whose Metal1 or Via1 crosses a
# spare's sites) with three times as many again for wires that the router
# moves to reach the spares' pins.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 212
