# Spare groups of the tile (release 2.1), read by flow/spares.tcl, the spare
# report and the floorplan check. The derivation is in the specification
# (Spare cells).

# one band over the whole core, 5 by 5 points (132 x 111 um), so that every
# site of the switch strips, where no spare may stand, has a group in reach
export PEA_SPARE_BANDS = 4.8 3.78 664.8 559.44 5 5
# spare flops on register leaves under the root gate
export PEA_SPARE_CLOCK = clk
export PEA_SPARE_CLOCK_GATE = u_root_gate.u_cell
# a cell no farther than this from its grid point (um, in x and in y)
export PEA_SPARE_GROUP_REACH = 30
# Largest distance from any standard-cell site to a group and to a spare
# flop (um). The grid leaves 86 um at the core's corners, and a group with
# a flop stands up to half the flop's reach nearer the flop. No row east of
# x = 540 um has room for a flop.
export PEA_SPARE_SITE_REACH = 125
export PEA_SPARE_FLOP_REACH = 250
# a spare flop no farther than this from its grid point (um, in x and in y)
export PEA_SPARE_FLOP_SPOT_REACH = 70
# a point holds a flop only with a leaf with room this near (um, to the leaf's nearest pin)
export PEA_SPARE_LEAF_LIMIT = 150
