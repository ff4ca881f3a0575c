# pea_top with spare cells (release 2.1): the compact top of release 2.0
# with the spare groups of the specification's section "Spare cells", on the
# views of the tile with spares. Limits as pea_top_compact's.
include = "signoff/pea_top_spares.limits.toml"
design = "designs/pea_top_compact.json"
patience = 4

[files]
synth = "build/compact/synth/pea_top.v"
def = "build/top_spares/final.def"
gds = "build/top_spares/final.gds"

[[mode]]
name = "func"
sdc = ["flow/pea_top.sdc"]
vars = { PEA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pea_top.sdc"]
vars = { PEA_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# pea_tile with spares (level pea_tile_spares)
[[macro]]
name = "pea_tile"
lef = "build/tile_spares/views/pea_tile.lef"
gds = "build/tile_spares/views/pea_tile.gds"
lib = { slow = "build/tile_spares/views/pea_tile_slow.lib", typical = "build/tile_spares/views/pea_tile_typ.lib", fast = "build/tile_spares/views/pea_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

# Port budgets as in release 1.1's configuration of pea_top.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "scan_*[8]"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.604]
output_ns = [0.0, 2.604]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Over 10,000 cells the kit's extra rules are what a release leaves out; on
# one core they take over an hour for the tile alone.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]"]
reason = "bits 28:16 of the operation word are ignored by every opcode (interface document, operation port)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.request"]
reason = "the four-phase handshake of the configuration transfer, each side through pea_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.capture_request", "u_ring.capture_taken"]
reason = "the four-phase handshake of the capture, each side through pea_sync; the clk side has no rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cleared", "u_ring.repeat_open"]
reason = "the repeat of a transfer that rst_n met: cleared goes to clk_ring and repeat_open to clk, each through pea_sync; the clk side's synchronizer has no reset, so that it shows the ring's state as soon as rst_n ends"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n is asserted without a clock and released through pea_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "rst_ring_n is asserted without a clock and released through pea_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.config_word"]
reason = "the shadow word holds still from the request until the acknowledge, and config_word loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.readback"]
to = ["u_ring.shift_reg"]
reason = "the read-back register loads when the capture request is first seen and holds until the next capture; the shift register loads it only once the synchronized acknowledge is seen"

# The compact top of the same build is the start. The spares are the only
# cells added; no release cell may move or go, and the clock tree keeps its cells,
# places and sinks but for the spare flops that its ungated leaves take.
[frozen]
start = "build/compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare_*: the spare groups of the specification's section Spare cells (gates, a flop in the groups that have an ungated clock leaf with room in reach, their ties), added for metal-only ECOs; each spare flop is a new sink of an ungated clock leaf, and every spare input is tied low, so no release cell's function changes"

# Goals from the stage's plan on release 2.0's top (plan.txt of the
# plan-only run), set before the first sign-off run and kept for the top of
# release 2.2, whose plan has 96 changed nets (32 spare flops): no start cell moved or removed, and the nets
# rerouted bounded by the plan's 87 changed nets (64 tie nets, 23 clock
# leaves that take a spare flop, no net whose Metal1 or Via1 crosses a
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
max = 348
