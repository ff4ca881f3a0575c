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
# The width is the narrowest that the top's memory column allows, because
# every upright cut carries the four 80-bit switch words on horizontal
# layers.
# A 59% floorplan figure (synthesized area with scan flops) lands at 68%
# once the tree, repairs and port buffers are in.
export PEA_TILE_WIDTH = 669.6
export PEA_UTILIZATION = 0.59
export PRE_FLOORPLAN_TCL = $(PEA_FLOW)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(PEA_FLOW)/tile_floorplan.tcl
# Switch output registers are held in strips at the east and west edges.
# Other cells stay out of those strips, so they are kept narrow: 50 um holds
# the 80 registers of each strip at about 40%, and leaves the rest of the
# core to the PEs.
export PEA_SWITCH_REGION = 50
export IO_CONSTRAINTS = $(PEA_FLOW)/tile_pins.tcl
export MAKE_TRACKS = $(PEA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PEA_FLOW)/tile_route.tcl
export PDN_TCL = $(PEA_FLOW)/tile_pdn.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal4

# place
# With the narrow switch strips the PEs' logic spreads over 85% of the core,
# which leaves free sites among it for decaps.
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(PEA_FLOW)/tile_scan.tcl
export POST_RESIZE_TCL = $(PEA_FLOW)/place_repair.tcl
export PEA_MAX_WIRE_LENGTH = 300

# cts
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PEA_FLOW)/tile_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PEA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Repairs aim past the period because routed wires come out slower than
# their estimates.
export SETUP_SLACK_MARGIN = 0.15

# route
export PRE_GLOBAL_ROUTE_TCL = $(PEA_FLOW)/tile_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
export PRE_DETAIL_ROUTE_TCL = $(PEA_FLOW)/decaps.tcl
export PEA_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PEA_DECAP_BIN_UM = 20
export PEA_DECAP_RESERVE = 0.08

# ECO stage on the routed wires
export PEA_ECO = 1

# Any lone buffer on a port's net counts as the port's own, because
# legalization pushes them up to 300 um from the crowded edges. Packing them
# at their pins before legalization overflowed Metal3 at global routing.
export PEA_PORT_BUFFER_REACH = 700
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final extraction with LEF via resistance
export PRE_FINAL_REPORT_TCL = $(PEA_FLOW)/via_resistance.tcl

# Plain fill after routing, because decap cells put in as fill break rule
# M1.b against wires that the router laid over empty sites.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
