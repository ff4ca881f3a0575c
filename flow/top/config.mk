# Layout settings of pea_top, by stage of the flow
export DESIGN_NAME = pea_top
export DESIGN_NICKNAME = pea_top
export PLATFORM = ihp-sg13g2
export PEA_FLOW = $(PEA_ROOT)/flow

export SDC_FILE = $(PEA_FLOW)/pea_top.sdc
export PEA_SDC = $(SDC_FILE)
export PEA_MODE = func
export PEA_SCAN_EN_FREE = 1
export CORNERS = slow fast

# kit memories and the placed tile's views (PEA_TILE_VIEWS)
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
# The foot band carries the sample bus and result train under the turned
# banks, and the feeder band holds the feed registers and the clock trunk.
export PEA_FOOT_BAND = 72
export PEA_FEEDER_BAND = 100
export PEA_CHANNEL = 19.68
export PEA_CENTRE_GAP = 120
export PEA_CENTRE_REGION = 1000
export PEA_PIN_STRIP = 4
# Cells keep 4 um from every macro, because at 2 um the turned banks'
# overhanging n-well left 1.7 um of p-well against the kit's 1.8 um (NW.b1).
export PEA_MACRO_HALO = 4
export PEA_MEMORY_GAP = 3.84
export MACRO_PLACE_HALO = $(PEA_MACRO_HALO) $(PEA_MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(PEA_FLOW)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(PEA_FLOW)/top_floorplan.tcl
export IO_CONSTRAINTS = $(PEA_FLOW)/top_pins.tcl
export MAKE_TRACKS = $(PEA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PEA_FLOW)/top_route.tcl
export PDN_TCL = $(PEA_FLOW)/top_pdn.tcl
export POST_PDN_TCL = $(PEA_FLOW)/top_memory_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# place
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PEA_FLOW)/top_scan.tcl
export POST_RESIZE_TCL = $(PEA_FLOW)/place_repair.tcl
export PEA_MAX_WIRE_LENGTH = 400

# cts
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PEA_FLOW)/top_clock_tree.tcl
export PEA_TRUNK_BUFFER = sg13g2_buf_16
export PEA_GATE_SPAN = 500
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PEA_FLOW)/post_cts.tcl
export PEA_TREE_TCL = $(PEA_FLOW)/top_memory_clocks.tcl
export HOLD_SLACK_MARGIN = 0.1

# route
export PRE_GLOBAL_ROUTE_TCL = $(PEA_FLOW)/top_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PEA_FLOW)/decaps.tcl
export PEA_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PEA_DECAP_BIN_UM = 20
export PEA_DECAP_RESERVE = 0.08
export PEA_DECAP_KEEPOUT = clk_trunk_tiles 40
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final extraction with LEF via resistance
export PRE_FINAL_REPORT_TCL = $(PEA_FLOW)/via_resistance.tcl

# Plain fill after routing, because decap cells put in as fill break rule
# M1.b against wires that the router laid over empty sites.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The routed tree spreads wider than estimated and some long nets come out
# slower, so the ECO stage evens the tree and repairs on extracted wires.
export PEA_ECO = 1
export PEA_PORT_BUFFER_REACH = 40
export PEA_ECO_HOLD_MARGIN = 0.03
# Each spine delay buffer counts 0.05 ns over its insertion timing for wires
# routed later (route-6 measured 0.05 ns a stage unrouted, 0.10 ns routed).
export PEA_SPINE_WIRE_NS = 0.05
