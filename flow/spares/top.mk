# Spare groups of the compact top (release 2.1), read by flow/spares.tcl,
# the spare report and the floorplan check. The derivation is in the
# specification (Spare cells).

# Bands of free rows, "x0 y0 x1 y1 nx ny" (um), separated by ";": the
# feeder band, the two SRAM channels on each side of the passage, the free
# row ends west and east of SRAM rows 3 and 4, and the centre passage, with
# a row of its own at its foot above the operation and centre regions. The
# points stand about 150 um apart.
export PEA_SPARE_BANDS = \
	4.8 610.62 2742.24 827.6 18 1 ; \
	4.8 126.56 1209.28 177.66 8 1 ; 1537.44 126.56 2742.24 177.66 8 1 ; \
	424.8 431.22 1209.28 483.84 5 1 ; 1537.44 431.22 2321.92 483.84 5 1 ; \
	4.8 304.44 420.8 610.62 3 2 ; 2325.92 304.44 2742.24 610.62 3 2 ; \
	1213.28 94.5 1533.44 140.0 2 1 ; 1213.28 140.0 1533.44 610.62 2 3
# spare flops on ungated register leaves of clk
export PEA_SPARE_CLOCK = clk
export PEA_SPARE_CLOCK_GATE = none
# a cell no farther than this from its group's first cell or grid point (um, in x and in y)
export PEA_SPARE_GROUP_REACH = 30
# a spare flop no farther than this from its grid point (um, in x and in y)
export PEA_SPARE_FLOP_SPOT_REACH = 40
# a point holds a flop only with a leaf with room this near (um, to the leaf's nearest pin)
export PEA_SPARE_LEAF_LIMIT = 150
# Largest distance from any standard-cell site to a group and to a spare
# flop (um). The feeder band's line leaves 133 um at its edges and the
# passage's foot 137 um at the operation region's corners, and a group with
# a flop stands up to half the flop's reach nearer the flop. The SRAM
# channels have no ungated leaf in reach, so their groups hold no flop.
export PEA_SPARE_SITE_REACH = 160
export PEA_SPARE_FLOP_REACH = 600
