# Layout settings of pea_tile, by stage of the flow
export DESIGN_NAME = pea_tile
export DESIGN_NICKNAME = pea_tile
export PLATFORM = ihp-sg13g2
export PEA_FLOW = $(PEA_ROOT)/flow

export SDC_FILE = $(PEA_FLOW)/pea_tile.sdc
export PEA_SDC = $(SDC_FILE)
export PEA_MODE = func
export PEA_SCAN_EN_FREE = 1
export CORNERS = slow fast

# floorplan
# The outline follows from the cell area (PRE_FLOORPLAN_TCL): the width is
# fixed by the slice below, the height by the utilization.
export PEA_TILE_WIDTH = 2044.8
export PEA_UTILIZATION = 0.68
export PRE_FLOORPLAN_TCL = $(PEA_FLOW)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(PEA_FLOW)/floorplan_cells.tcl
export IO_CONSTRAINTS = $(PEA_FLOW)/tile_pins.tcl
export MAKE_TRACKS = $(PEA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PEA_FLOW)/tile_route.tcl
export PDN_TCL = $(PEA_FLOW)/tile_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# place
export PLACE_DENSITY = 0.76
export POST_GLOBAL_PLACE_TCL = $(PEA_FLOW)/tile_scan.tcl
export POST_RESIZE_TCL = $(PEA_FLOW)/place_repair.tcl

# cts
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PEA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# route
export PRE_GLOBAL_ROUTE_TCL = $(PEA_FLOW)/tile_route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
