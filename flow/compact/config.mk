# Layout settings of pea_top on the compact outline (release 2.0), by stage
# of the flow. The design is pea_top of release 1.2 (the patched sources);
# the level is pea_top_compact.
export DESIGN_NAME = pea_top
export DESIGN_NICKNAME = pea_top
export PLATFORM = ihp-sg13g2
export PEA_FLOW = $(PEA_ROOT)/flow

export SDC_FILE = $(PEA_FLOW)/pea_top.sdc
export PEA_SDC = $(SDC_FILE)
export PEA_MODE = func
export PEA_SCAN_EN_FREE = 1
export CORNERS = slow fast

# kit memories and the routed tile's views (PEA_TILE_VIEWS)
PEA_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PEA_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lef/$(sram).lef) \
	$(PEA_TILE_VIEWS)/pea_tile.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(PEA_TILE_VIEWS)/pea_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(PEA_TILE_VIEWS)/pea_tile_fast.lib
export ADDITIONAL_GDS = $(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/gds/$(sram).gds) \
	$(PEA_TILE_VIEWS)/pea_tile.gds

# floorplan
# The tiles stand along the north in R0 as in release 1.2. The SRAMs stand
# upright in four rows along the south, listed from the south: each row is
# its west half, from the west end to the centre passage, then "|" and its
# east half, from the passage to the east end. Rows alternate MX (pins
# north) and R0 (pins south), so that rows 1 and 2, and rows 3 and 4, face
# each other across a channel of PEA_MEMORY_CHANNEL_ROWS cell rows that
# holds their read registers, write stages and hold buffers. A half that is
# shorter than the longest stands against the centre passage, leaving its
# end of the row free as a passage to the feeder band.
export PEA_MEMORY_ROWS = \
	u_slice1.u_coef u_slice1.u_bank1 | u_slice2.u_bank1 u_slice2.u_coef ; \
	u_slice0.u_coef u_slice1.u_bank0 | u_slice2.u_bank0 u_slice3.u_coef ; \
	u_slice0.u_bank1 | u_slice3.u_bank1 ; \
	u_slice0.u_bank0 | u_slice3.u_bank0
export PEA_MEMORY_ORIENTS = MX R0 MX R0
export PEA_MEMORY_CHANNEL_ROWS = 13
# cell rows between the SRAM rows and the tiles
export PEA_FEEDER_ROWS = 58
export PEA_CHANNEL = 19.68
# The centre passage runs through all four rows for the south pins, the
# operation port and the ring; the longest rows leave it 320.48 um wide.
export PEA_CENTRE_GAP = 320
# rows of the operation port's and the ring's regions at the passage's foot
export PEA_PORT_ROWS = 12
export PEA_RING_ROWS = 12
# Cells keep 4 um from every macro (NW.b1, as in release 1.2).
export PEA_MACRO_HALO = 4
export PEA_MEMORY_GAP = 3.36
export MACRO_PLACE_HALO = $(PEA_MACRO_HALO) $(PEA_MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(PEA_FLOW)/compact_outline.tcl
export POST_FLOORPLAN_TCL = $(PEA_FLOW)/compact_floorplan.tcl
export IO_CONSTRAINTS = $(PEA_FLOW)/compact_pins.tcl
export MAKE_TRACKS = $(PEA_FLOW)/compact_tracks.tcl
export FASTROUTE_TCL = $(PEA_FLOW)/top_route.tcl
export PDN_TCL = $(PEA_FLOW)/top_pdn.tcl
# TopMetal1 straps of each supply 75.6 um apart, since TopMetal1 alone
# crosses the SRAM rows and the 37.8 um of release 1.2 left the router
# detouring read words there. The static drop stays far under its 1.5%.
export PEA_STRAP_PITCH = 75.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# TopMetal1 signal tracks at the layer's own pitch: 1.64 um width and
# spacing
export PEA_TOP_METAL1_PITCH = 3.28

# place
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PEA_FLOW)/top_scan.tcl
export POST_RESIZE_TCL = $(PEA_FLOW)/place_repair.tcl
export PEA_MAX_WIRE_LENGTH = 400

# cts
# The slice taps stand under the tiles' centres, since a slice's SRAMs now
# lie in two rows and not in a column under its tile.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PEA_FLOW)/top_clock_tree.tcl
export PEA_TRUNK_TAPS = tiles
export PEA_TRUNK_BUFFER = sg13g2_buf_16
export PEA_GATE_SPAN = 500
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PEA_FLOW)/post_cts.tcl
export PEA_TREE_TCL = $(PEA_FLOW)/top_memory_clocks.tcl
export HOLD_SLACK_MARGIN = 0.1

# route
export PRE_GLOBAL_ROUTE_TCL = $(PEA_FLOW)/compact_global_route.tcl
export PEA_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.0
export PRE_DETAIL_ROUTE_TCL = $(PEA_FLOW)/decaps.tcl
export PEA_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PEA_DECAP_BIN_UM = 20
export PEA_DECAP_RESERVE = 0.08
export PEA_DECAP_KEEPOUT = clk_trunk_tiles 40
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final extraction with LEF via resistance
export PRE_FINAL_REPORT_TCL = $(PEA_FLOW)/via_resistance.tcl

# Plain fill after routing (decap cells as fill break M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The ECO stage evens the routed tree and repairs on extracted wires, as in
# release 1.2's top.
export PEA_ECO = 1
export PEA_PORT_BUFFER_REACH = 40
export PEA_ECO_HOLD_MARGIN = 0.03
export PEA_SPINE_WIRE_NS = 0.05
