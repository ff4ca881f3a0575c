# pea_top on the compact outline (level pea_top_compact), from synthesis
# to GDS
# COMPACT_SHAPE names another arrangement of the shape study, in
# flow/compact/SHAPE.mk, built under build/compact_SHAPE.

COMPACT_SHAPE ?=
COMPACT_CONFIG_FILE := $(PEA_ROOT)/flow/compact/$(if $(COMPACT_SHAPE),$(COMPACT_SHAPE),config).mk
COMPACT_BUILD ?= $(PEA_ROOT)/build/compact$(if $(COMPACT_SHAPE),_$(COMPACT_SHAPE))
COMPACT_SYNTH := $(PEA_ROOT)/build/compact/synth
COMPACT_RESULTS := $(COMPACT_BUILD)/orfs/results/ihp-sg13g2/pea_top/base
COMPACT_LOGS := $(COMPACT_BUILD)/orfs/logs/ihp-sg13g2/pea_top/base
# Leaf clusters are held to 100 um, since the tree builder strung leaves of
# up to 380 um along the SRAM channels and broke the clock slew limit.
COMPACT_CTS_OPTIONS := $(TOP_CTS_OPTIONS) -sink_clustering_max_diameter 100
COMPACT_ORFS = $(ORFS) DESIGN_CONFIG=$(COMPACT_CONFIG_FILE) WORK_HOME=$(COMPACT_BUILD)/orfs \
	PEA_TILE_VIEWS=$(TILE_VIEWS) PEA_CTS_OPTIONS="$(COMPACT_CTS_OPTIONS)" \
	PEA_TRUNK_LAYER_TCL=$(PEA_ROOT)/tools/trunk_layer.tcl \
	PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/top_settings.tcl \
	PEA_ECO_TREE_TCL=$(PEA_ROOT)/tools/eco_clock_tree.tcl PEA_ECO_MAX_SKEW=0.20 \
	PEA_TILE_LATENCY=$(TILE_VIEWS)/pea_tile_latency_slow.txt

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-gds

# synthesis, shared by every shape
$(COMPACT_SYNTH)/key: FORCE
	$(call update_key,$(RTL_FILES) $(PEA_ROOT)/tools/synth_top.tcl $(PEA_ROOT)/flow/pea_top.sdc)

$(COMPACT_SYNTH)/stamp: $(COMPACT_SYNTH)/key
	@mkdir -p $(@D)
	cd $(PEA_ROOT) && $(SYNTH_ENV) $(SYNTH) --run-record $(COMPACT_SYNTH)/run.json \
		tools/synth_top.tcl $(COMPACT_SYNTH) $(RTL_FILES) > $(COMPACT_SYNTH)/synth.log 2>&1 \
		|| (tail -30 $(COMPACT_SYNTH)/synth.log; false)
	grep -E 'FLOW-040|^cells|^registers|^area' $(COMPACT_SYNTH)/synth.log
	@touch $@

$(COMPACT_BUILD)/key/synth: $(COMPACT_SYNTH)/stamp FORCE
	$(call update_key,$(COMPACT_SYNTH)/pea_top.v $(PEA_ROOT)/flow/pea_top.sdc)

$(COMPACT_BUILD)/stamp/synth: $(COMPACT_BUILD)/key/synth
	@mkdir -p $(COMPACT_RESULTS) $(@D)
	cp $(COMPACT_SYNTH)/pea_top.v $(COMPACT_RESULTS)/1_2_yosys.v
	cp $(PEA_ROOT)/flow/pea_top.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc
	@touch $@

COMPACT_CONFIG := $(COMPACT_CONFIG_FILE) $(PEA_ROOT)/flow/compact/config.mk $(PEA_ROOT)/flow/pea_top.sdc
COMPACT_FLOORPLAN_HOOKS := $(addprefix $(PEA_ROOT)/flow/,compact_outline.tcl memory_rows.tcl top_links.tcl \
	compact_floorplan.tcl compact_macros.tcl compact_pins.tcl floorplan_cells.tcl scan_swap.tcl compact_tracks.tcl \
	top_route.tcl top_pdn.tcl memory_grid.tcl) $(PEA_ROOT)/tools/top_settings.tcl
COMPACT_PLACE_HOOKS := $(TOP_PLACE_HOOKS)
COMPACT_CTS_HOOKS := $(TOP_CTS_HOOKS) $(PEA_ROOT)/tools/top_compact.mk
COMPACT_ROUTE_HOOKS := $(TOP_ROUTE_HOOKS) $(PEA_ROOT)/flow/compact_global_route.tcl
COMPACT_ECO_DESIGN := $(TOP_ECO_DESIGN)
# A second round repairs the nets that the first round's routing detoured
# over the SRAM rows (10 slew misses up to 1.66 ns, the worst on a 952 um
# route for 180 um across row 4).
COMPACT_ECO_DESIGN_AGAIN := 1
COMPACT_ECO_FINAL := $(PEA_ROOT)/flow/reroute_opens.tcl
COMPACT_ECO_HOOKS := $(TOP_ECO_HOOKS) $(PEA_ROOT)/tools/top_compact.mk $(COMPACT_ECO_FINAL)

$(COMPACT_BUILD)/stamp/tile_views: $(TILE_BUILD)/stamp/views
	@mkdir -p $(@D)
	@touch $@

$(eval $(call layout_stage,COMPACT,odb,synth $(COMPACT_BUILD)/stamp/tile_views,do-1_synth,1_synth,\
	$(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_CONFIG) $(TOP_VIEW_FILES)))
$(eval $(call layout_stage,COMPACT,floorplan,odb,do-floorplan,2_floorplan,\
	$(COMPACT_RESULTS)/1_synth.odb $(COMPACT_CONFIG) $(COMPACT_FLOORPLAN_HOOKS)))
$(eval $(call layout_stage,COMPACT,place,floorplan,do-place,3_place,\
	$(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_CONFIG) $(COMPACT_PLACE_HOOKS)))
$(eval $(call layout_stage,COMPACT,cts,place,do-cts,4_cts,\
	$(COMPACT_RESULTS)/3_place.odb $(COMPACT_CONFIG) $(COMPACT_CTS_HOOKS)))
$(eval $(call route_stages,COMPACT))

$(COMPACT_BUILD)/placed.def: $(COMPACT_BUILD)/stamp/place
	cp $(COMPACT_BUILD)/def/3_place.def $@

compact-synth: $(COMPACT_BUILD)/stamp/synth
compact-floorplan: $(COMPACT_BUILD)/stamp/floorplan
compact-place: $(COMPACT_BUILD)/placed.def
compact-cts: $(COMPACT_BUILD)/stamp/cts
compact-grt: $(COMPACT_BUILD)/stamp/grt
compact-route: $(COMPACT_BUILD)/stamp/final
compact-gds: $(COMPACT_BUILD)/stamp/gds

# shape study figures at global route: row utilization, layer use over the
# rows and in the passage, the moved paths, and the router's overflow
SHAPE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SLOW_LIBS)

.PHONY: compact-shape-report
compact-shape-report: $(COMPACT_BUILD)/stamp/grt
	@mkdir -p $(COMPACT_BUILD)/reports
	for mode in func shift; do \
		PEA_MODE=$$mode PEA_ODB=$(COMPACT_RESULTS)/5_1_grt.odb PEA_SDC=$(PEA_ROOT)/flow/pea_top.sdc \
		PEA_LIBS="$(SHAPE_LIBS)" PEA_TOP_METAL1_PITCH=3.28 PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/shape_report.tcl \
		> $(COMPACT_BUILD)/reports/shape_$$mode.log 2>&1 || { tail -20 $(COMPACT_BUILD)/reports/shape_$$mode.log; exit 1; }; \
	done
	{ grep -hvE '^\[|^read |generated-by' $(COMPACT_BUILD)/reports/shape_func.log; \
	  grep -hE '^5 |^design' $(COMPACT_BUILD)/reports/shape_shift.log | sed 's/^design/shift design/'; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(COMPACT_LOGS)/5_1_grt.log; \
	  grep -h 'GRT-1288\|GRT-0752' $(COMPACT_LOGS)/5_1_grt.log || true; } | tee $(COMPACT_BUILD)/reports/shape.txt
	! grep -q '^FAIL' $(COMPACT_BUILD)/reports/shape.txt

# route check, routed equivalence and the gate merge's bad input
ROUTE_CHECK_SDC_top_compact := pea_top.sdc

.PHONY: check-route-compact compact-route-equiv compact-gate-merge-bad compact-own-checks
check-route-compact: $(COMPACT_BUILD)/stamp/final
	$(call route_check,top_compact,$(COMPACT_BUILD),$(COMPACT_RESULTS)/6_final.odb,$(COMPACT_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB) $(TOP_SLOW_LIBS),$(STD_FAST_LIB) $(TOP_FAST_LIBS),check_route)

# The reference is the RTL, synthesized as the netlist was.
compact-route-equiv: $(COMPACT_BUILD)/stamp/final
	$(call route_equiv,top,$(COMPACT_BUILD),$(COMPACT_RESULTS),--blackbox pea_tile \
		$(foreach sram,$(SRAMS),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib),\
		'$(STD_SLOW_LIB)'$(foreach sram,$(SRAMS),$(comma) '$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib'),\
		'clk'$(comma) 'clk_ring',pea_tile,"control_rule: off",$(RTL_FILES))

compact-gate-merge-bad: $(COMPACT_BUILD)/stamp/final
	$(call gate_merge_bad,$(COMPACT_BUILD),$(COMPACT_RESULTS))

# own checks on the compact top
COMPACT_CHECK_SETTINGS = CHECK_TOP_RESULTS=$(COMPACT_RESULTS) CHECKS=$(PEA_ROOT)/build/checks_compact \
	CHECK_RTL="$(RTL_FILES)" \
	CHECK_TB_FILES="$(PEA_ROOT)/tb/pea_tb_ring_stage.sv $(PEA_ROOT)/tb/pea_tb.sv" \
	CHECK_X_DEFINES=+define+PEA_X_CAPTURE

compact-own-checks: $(COMPACT_BUILD)/stamp/gds
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_SETTINGS)
