# Layout settings of the memory column trial
export DESIGN_NAME = pea_slice
export DESIGN_NICKNAME = pea_slice
export PLATFORM = ihp-sg13g2
export PEA_FLOW = $(PEA_ROOT)/flow
export PEA_TRIAL = $(PEA_FLOW)/trial

export SDC_FILE = $(PEA_TRIAL)/pea_slice.sdc
export CORNERS = slow fast

# kit memories
PEA_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PEA_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lef/$(sram).lef)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(PEA_SRAMS),$(PEA_SRAM_DIR)/gds/$(sram).gds)

# floorplan
# The foot band takes 441 pins a side on alternate Metal3 and Metal5
# tracks.
export PEA_FOOT_BAND = 72
export PEA_NORTH_STRIP = 10
export PEA_MACRO_HALO = 2
export MACRO_PLACE_HALO = $(PEA_MACRO_HALO) $(PEA_MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(PEA_TRIAL)/outline.tcl
export POST_FLOORPLAN_TCL = $(PEA_TRIAL)/floorplan.tcl
export IO_CONSTRAINTS = $(PEA_TRIAL)/pins.tcl
export MAKE_TRACKS = $(PEA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PEA_FLOW)/top_route.tcl
export PDN_TCL = $(PEA_TRIAL)/pdn.tcl
export POST_PDN_TCL = $(PEA_TRIAL)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# place
export PLACE_DENSITY = 0.60

# cts
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1

# route
export PRE_GLOBAL_ROUTE_TCL = $(PEA_FLOW)/top_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
