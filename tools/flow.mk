# Synthesis, layout and equivalence for both levels

PEA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PEA_ROOT

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_THREADS ?= 8

SYNTH ?= gatesyn
PNR ?= $(shell command -v laypnr)
EQUIV ?= eqcheck

comma := ,
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export PLATFORM_DIR

RTL_FILES := $(PEA_ROOT)/rtl/pea_pkg.sv $(filter-out %/pea_pkg.sv,$(sort $(wildcard $(PEA_ROOT)/rtl/*.sv)))

TILE_BUILD ?= $(PEA_ROOT)/build/tile
TOP_BUILD ?= $(PEA_ROOT)/build/top
TILE_RESULTS := $(TILE_BUILD)/orfs/results/ihp-sg13g2/pea_tile/base
TOP_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/pea_top/base
TILE_LOGS := $(TILE_BUILD)/orfs/logs/ihp-sg13g2/pea_tile/base
TOP_LOGS := $(TOP_BUILD)/orfs/logs/ihp-sg13g2/pea_top/base
TILE_VIEWS := $(TILE_BUILD)/views

ORFS = $(MAKE) --no-print-directory -C $(PEA_ROOT) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_THREADS)
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(PEA_ROOT)/flow/tile/config.mk WORK_HOME=$(TILE_BUILD)/orfs \
	PEA_CTS_OPTIONS="$(TILE_CTS_OPTIONS)" PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/tile_settings.tcl
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PEA_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
	PEA_TILE_VIEWS=$(TILE_VIEWS) PEA_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
	PEA_TRUNK_LAYER_TCL=$(PEA_ROOT)/tools/trunk_layer.tcl \
	PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/top_settings.tcl \
	PEA_ECO_TREE_TCL=$(PEA_ROOT)/tools/eco_clock_tree.tcl PEA_ECO_MAX_SKEW=0.20 \
	PEA_TILE_LATENCY=$(TILE_VIEWS)/pea_tile_latency_slow.txt

# tree builder limits
# Without a skew bound the tree builder spends skew on the data paths.
TILE_CTS_OPTIONS := -max_skew 0.10
TOP_CTS_OPTIONS := -max_skew 0.20


.PHONY: FORCE synth place route tile-synth tile-grt tile-route tile-gds top-grt top-route top-gds \
	check-route check-route-tile check-route-top check-route-bad check-route-bad-run check-route-bad-drc-run \
	tile-route-equiv top-route-equiv route-equiv gate-merge-bad tile-synth tile-floorplan tile-place tile-cts tile-views tile-timing \
	top-synth top-floorplan top-place top-cts top-timing flow-place tile-equiv top-equiv \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

# Each stage keeps the sha256 of its inputs under build/LEVEL/key and runs
# again only when that changes. $(call update_key,FILES)
define update_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call save_def,BUILD,RESULTS,STEM) writes a DEF for sign-off and open
# tools, which can't read the router's database.
define save_def
	@mkdir -p $(1)/def
	PEA_ODB=$(2)/$(3).odb PEA_DEF=$(1)/def/$(3).def $(PNR) -exit $(PEA_ROOT)/flow/write_def.tcl \
		> $(1)/def/$(3).log 2>&1 || (tail -20 $(1)/def/$(3).log; false)
endef

# synthesis
SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(FLOW_THREADS) \
	PEA_MODE=func PEA_SCAN_EN_FREE=1

$(TILE_BUILD)/key/synth: FORCE
	$(call update_key,$(RTL_FILES) $(PEA_ROOT)/tools/synth_tile.tcl $(PEA_ROOT)/flow/pea_tile.sdc)

$(TILE_BUILD)/stamp/synth: $(TILE_BUILD)/key/synth
	@mkdir -p $(TILE_BUILD)/synth $(TILE_RESULTS) $(@D)
	cd $(PEA_ROOT) && $(SYNTH_ENV) $(SYNTH) --run-record $(TILE_BUILD)/synth/run.json \
		tools/synth_tile.tcl $(TILE_BUILD)/synth $(RTL_FILES) > $(TILE_BUILD)/synth/synth.log 2>&1 \
		|| (tail -30 $(TILE_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|^cells|^registers|^area' $(TILE_BUILD)/synth/synth.log
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ {n += $$1} END {print "logic cells without buffers and ties:", n}' \
		$(TILE_BUILD)/synth/cells.txt | tee $(TILE_BUILD)/synth/logic_cells.txt
	cp $(TILE_BUILD)/synth/pea_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(PEA_ROOT)/flow/pea_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	@touch $@

$(TOP_BUILD)/key/synth: FORCE
	$(call update_key,$(RTL_FILES) $(PEA_ROOT)/tools/synth_top.tcl $(PEA_ROOT)/flow/pea_top.sdc)

$(TOP_BUILD)/stamp/synth: $(TOP_BUILD)/key/synth
	@mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS) $(@D)
	cd $(PEA_ROOT) && $(SYNTH_ENV) $(SYNTH) --run-record $(TOP_BUILD)/synth/run.json \
		tools/synth_top.tcl $(TOP_BUILD)/synth $(RTL_FILES) > $(TOP_BUILD)/synth/synth.log 2>&1 \
		|| (tail -30 $(TOP_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|^cells|^registers|^area' $(TOP_BUILD)/synth/synth.log
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ {n += $$1} END {print "logic cells without buffers and ties:", n}' \
		$(TOP_BUILD)/synth/cells.txt | tee $(TOP_BUILD)/synth/logic_cells.txt
	cp $(TOP_BUILD)/synth/pea_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(PEA_ROOT)/flow/pea_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	@touch $@

# $(call layout_stage,LEVEL,STAGE,PREVIOUS,ORFS TARGETS,RESULT STEM,INPUTS)
define layout_stage
$$($(1)_BUILD)/key/$(2): $$($(1)_BUILD)/stamp/$(3) FORCE
	$$(call update_key,$(6))

$$($(1)_BUILD)/stamp/$(2): $$($(1)_BUILD)/key/$(2)
	@test -n "$$(PNR)" || (echo "laypnr is not on the path"; false)
	$$($(1)_ORFS) $(4)
	$$(call save_def,$$($(1)_BUILD),$$($(1)_RESULTS),$(5))
	@touch $$@
endef

# $(call route_stages,LEVEL) from global route to GDS
define route_stages
$$(eval $$(call layout_stage,$(1),grt,cts,do-5_1_grt,5_1_grt,\
	$$($(1)_RESULTS)/4_cts.odb $$($(1)_CONFIG) $$($(1)_ROUTE_HOOKS)))
$$(eval $$(call layout_stage,$(1),route,grt,do-5_2_route,5_2_route,\
	$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_CONFIG) $(PEA_ROOT)/flow/decaps.tcl))
$$(eval $$(call layout_stage,$(1),fill,route,do-5_3_fillcell,5_3_fillcell,\
	$$($(1)_RESULTS)/5_2_route.odb $$($(1)_CONFIG)))

# The ECO stage runs flow/eco.tcl on the filled database where the level's
# settings ask for it (PEA_ECO = 1), and else passes the database on. A
# level that names LEVEL_ECO_DESIGN runs that script after it, a second
# time where LEVEL_ECO_DESIGN_AGAIN is set, and LEVEL_ECO_FINAL last.
$$($(1)_BUILD)/key/eco: $$($(1)_BUILD)/stamp/fill FORCE
	$$(call update_key,$$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_CONFIG) $$($(1)_ECO_HOOKS))

$$($(1)_BUILD)/stamp/eco: $$($(1)_BUILD)/key/eco
	if grep -qE '^export PEA_ECO *= *1' $$(firstword $$($(1)_CONFIG)); then \
		$$($(1)_ORFS) run RUN_SCRIPT=$(PEA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
		|| { tail -30 $$($(1)_LOGS)/5_4_eco.log; exit 1; }; \
	else \
		$$($(1)_ORFS) do-5_route do-5_route.sdc; \
	fi
	$$(if $$($(1)_ECO_DESIGN),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_DESIGN) RUN_LOG_NAME_STEM=5_5_eco_design \
		> /dev/null || { tail -30 $$($(1)_LOGS)/5_5_eco_design.log; exit 1; })
	$$(if $$($(1)_ECO_DESIGN_AGAIN),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_DESIGN) RUN_LOG_NAME_STEM=5_6_eco_design \
		> /dev/null || { tail -30 $$($(1)_LOGS)/5_6_eco_design.log; exit 1; })
	$$(if $$($(1)_ECO_FINAL),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_ECO_FINAL) RUN_LOG_NAME_STEM=5_7_eco_final \
		> /dev/null || { tail -30 $$($(1)_LOGS)/5_7_eco_final.log; exit 1; })
	$$(call save_def,$$($(1)_BUILD),$$($(1)_RESULTS),5_route)
	@touch $$@

$$(eval $$(call layout_stage,$(1),final,eco,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_final,\
	$$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc $$($(1)_CONFIG) $(PEA_ROOT)/flow/via_resistance.tcl))

$$($(1)_BUILD)/key/gds: $$($(1)_BUILD)/stamp/final FORCE
	$$(call update_key,$$($(1)_RESULTS)/6_final.def $$($(1)_CONFIG))

$$($(1)_BUILD)/stamp/gds: $$($(1)_BUILD)/key/gds
	$$($(1)_ORFS) do-gds
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final.def
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final.gds
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final.v
	@touch $$@
endef

TILE_CONFIG := $(PEA_ROOT)/flow/tile/config.mk $(PEA_ROOT)/flow/pea_tile.sdc
TILE_FLOORPLAN_HOOKS := $(addprefix $(PEA_ROOT)/flow/,tile_outline.tcl tile_floorplan.tcl floorplan_cells.tcl \
	scan_swap.tcl tile_pins.tcl tracks.tcl tile_route.tcl tile_pdn.tcl) $(PEA_ROOT)/tools/tile_settings.tcl
TILE_PLACE_HOOKS := $(addprefix $(PEA_ROOT)/flow/,tile_scan.tcl scan_chains.tcl place_repair.tcl via_resistance.tcl)
TILE_CTS_HOOKS := $(addprefix $(PEA_ROOT)/flow/,tile_clock_tree.tcl post_cts.tcl)
TILE_ROUTE_HOOKS := $(addprefix $(PEA_ROOT)/flow/,tile_global_route.tcl antenna_diodes.tcl)
TILE_ECO_HOOKS := $(addprefix $(PEA_ROOT)/flow/,eco.tcl eco_decaps.tcl corner_parasitics.tcl via_resistance.tcl)

$(eval $(call layout_stage,TILE,odb,synth,do-1_synth,1_synth,\
	$(TILE_RESULTS)/1_2_yosys.v $(TILE_CONFIG)))
$(eval $(call layout_stage,TILE,floorplan,odb,do-floorplan,2_floorplan,\
	$(TILE_RESULTS)/1_synth.odb $(TILE_CONFIG) $(TILE_FLOORPLAN_HOOKS)))
$(eval $(call layout_stage,TILE,place,floorplan,do-place,3_place,\
	$(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) $(TILE_PLACE_HOOKS)))
$(eval $(call layout_stage,TILE,cts,place,do-cts,4_cts,\
	$(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_CTS_HOOKS)))
$(eval $(call route_stages,TILE))

# The top is placed and routed against views of the routed tile, one Liberty
# file a corner, each from its own session and from constraints without
# drivers. Their parasitics are extracted as sign-off extracts, not taken
# from the router's heavier extraction in the final report.
$(TILE_BUILD)/key/views: $(TILE_BUILD)/stamp/gds FORCE
	$(call update_key,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds \
		$(PEA_ROOT)/flow/pea_tile.sdc $(PEA_ROOT)/flow/tile_views.tcl $(PEA_ROOT)/flow/corner_parasitics.tcl \
		$(PEA_ROOT)/flow/handoff_extraction.tcl $(PEA_ROOT)/flow/via_resistance.tcl)

$(TILE_BUILD)/stamp/views: $(TILE_BUILD)/key/views
	@mkdir -p $(TILE_VIEWS)
	PEA_ODB=$(TILE_RESULTS)/6_final.odb PEA_SPEF=$(TILE_VIEWS)/extraction/pea_tile.spef PEA_FLOW=$(PEA_ROOT)/flow \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_extraction.tcl \
		> $(TILE_VIEWS)/extraction.log 2>&1 || { tail -20 $(TILE_VIEWS)/extraction.log; exit 1; }
	for corner in slow fast typ; do \
		PEA_MODE=func PEA_VIEWS=1 PEA_CORNER=$$corner PEA_ODB=$(TILE_RESULTS)/6_final.odb \
		PEA_SPEF=$(TILE_VIEWS)/extraction/pea_tile.spef PEA_OUT=$(TILE_VIEWS) PEA_SDC=$(PEA_ROOT)/flow/pea_tile.sdc \
		PEA_FLOW=$(PEA_ROOT)/flow \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/tile_views.tcl > $(TILE_VIEWS)/$$corner.log 2>&1 \
		|| { tail -20 $(TILE_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/pea_tile.gds
	@touch $@

TOP_CONFIG := $(PEA_ROOT)/flow/top/config.mk $(PEA_ROOT)/flow/pea_top.sdc
TOP_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS)/pea_tile_slow.lib
TOP_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS)/pea_tile_fast.lib
TOP_VIEW_FILES = $(TILE_VIEWS)/pea_tile.lef $(TILE_VIEWS)/pea_tile_slow.lib $(TILE_VIEWS)/pea_tile_fast.lib
TOP_FLOORPLAN_HOOKS := $(addprefix $(PEA_ROOT)/flow/,top_outline.tcl top_links.tcl top_floorplan.tcl top_macros.tcl top_pins.tcl \
	floorplan_cells.tcl scan_swap.tcl tracks.tcl top_route.tcl top_pdn.tcl top_memory_straps.tcl memory_grid.tcl column_macros.tcl) $(PEA_ROOT)/tools/top_settings.tcl
TOP_PLACE_HOOKS := $(addprefix $(PEA_ROOT)/flow/,top_scan.tcl scan_chains.tcl place_repair.tcl via_resistance.tcl)
TOP_CTS_HOOKS := $(addprefix $(PEA_ROOT)/flow/,top_clock_tree.tcl post_cts.tcl top_memory_clocks.tcl top_port_clocks.tcl) \
	$(PEA_ROOT)/tools/trunk_layer.tcl
TOP_ROUTE_HOOKS := $(addprefix $(PEA_ROOT)/flow/,top_global_route.tcl antenna_diodes.tcl)
TOP_ECO_DESIGN := $(PEA_ROOT)/flow/top_eco_design.tcl
TOP_ECO_HOOKS := $(addprefix $(PEA_ROOT)/flow/,eco.tcl eco_decaps.tcl corner_parasitics.tcl via_resistance.tcl top_tile_clocks.tcl \
	antenna_diodes.tcl top_memory_clocks.tcl top_port_clocks.tcl) $(TOP_ECO_DESIGN) \
	$(PEA_ROOT)/tools/eco_clock_tree.tcl $(TILE_VIEWS)/pea_tile_latency_slow.txt

$(TOP_BUILD)/stamp/tile_views: $(TILE_BUILD)/stamp/views
	@mkdir -p $(@D)
	@touch $@

$(eval $(call layout_stage,TOP,odb,synth $(TOP_BUILD)/stamp/tile_views,do-1_synth,1_synth,\
	$(TOP_RESULTS)/1_2_yosys.v $(TOP_CONFIG) $(TOP_VIEW_FILES)))
$(eval $(call layout_stage,TOP,floorplan,odb,do-floorplan,2_floorplan,\
	$(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS)))
$(eval $(call layout_stage,TOP,place,floorplan,do-place,3_place,\
	$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_PLACE_HOOKS)))
$(eval $(call layout_stage,TOP,cts,place,do-cts,4_cts,\
	$(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_CTS_HOOKS)))
$(eval $(call route_stages,TOP))

# placed databases as DEF, for sign-off's early run and the floorplan check
$(TILE_BUILD)/placed.def: $(TILE_BUILD)/stamp/place
	cp $(TILE_BUILD)/def/3_place.def $@

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamp/place
	cp $(TOP_BUILD)/def/3_place.def $@

tile-synth: $(TILE_BUILD)/stamp/synth
tile-floorplan: $(TILE_BUILD)/stamp/floorplan
tile-place: $(TILE_BUILD)/placed.def $(TILE_BUILD)/reports/place_timing.txt
tile-cts: $(TILE_BUILD)/stamp/cts
tile-grt: $(TILE_BUILD)/stamp/grt
tile-route: $(TILE_BUILD)/stamp/final
tile-gds: $(TILE_BUILD)/stamp/gds
tile-views: $(TILE_BUILD)/stamp/views
top-synth: $(TOP_BUILD)/stamp/synth
top-floorplan: $(TOP_BUILD)/stamp/floorplan
top-place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/reports/place_timing.txt
top-cts: $(TOP_BUILD)/stamp/cts
top-grt: $(TOP_BUILD)/stamp/grt
top-route: $(TOP_BUILD)/stamp/final
top-gds: $(TOP_BUILD)/stamp/gds
flow-place: tile-place compact-place
# the current release's levels: the tile and the compact top
synth: tile-synth compact-synth
place: flow-place
route: tile-gds compact-gds

# placement timing, slow corner, func mode
TIMING_REPORT = PEA_MODE=func $(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/report_timing.tcl

$(TILE_BUILD)/reports/place_timing.txt: $(TILE_BUILD)/stamp/place
	@mkdir -p $(@D)
	PEA_ODB=$(TILE_RESULTS)/3_place.odb PEA_SDC=$(PEA_ROOT)/flow/pea_tile.sdc PEA_EXTRA_LIBS="" \
		$(TIMING_REPORT) > $@ 2>&1 || (tail -20 $@; false)
	grep -E '^(wns|tns)' $@

$(TOP_BUILD)/reports/place_timing.txt: $(TOP_BUILD)/stamp/place
	@mkdir -p $(@D)
	PEA_ODB=$(TOP_RESULTS)/3_place.odb PEA_SDC=$(PEA_ROOT)/flow/pea_top.sdc \
		PEA_EXTRA_LIBS="$(TOP_SLOW_LIBS)" $(TIMING_REPORT) > $@ 2>&1 || (tail -20 $@; false)
	grep -E '^(wns|tns)' $@

tile-timing: $(TILE_BUILD)/reports/place_timing.txt
top-timing: $(TOP_BUILD)/reports/place_timing.txt

# CI route check of each level, func and shift modes
# Slack and DRC misses pass only where signoff/pending lists them.
STD_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ROUTE_CHECK = $(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/check_route.tcl

# $(call route_check,LEVEL,BUILD,DATABASE,SPEF,SLOW LIBS,FAST LIBS,REPORT)
define route_check
	@mkdir -p $(2)/reports
	@status=0; for mode in func shift; do \
		PEA_NAME=pea_$(1) PEA_MODE=$$mode PEA_LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) \
		PEA_ODB=$(3) PEA_SPEF=$(4) PEA_SDC=$(PEA_ROOT)/flow/$(or $(ROUTE_CHECK_SDC_$(1)),pea_$(1).sdc) \
		PEA_LIBS_slow="$(5)" PEA_LIBS_fast="$(6)" PEA_DRC_REPORT=$(2)/reports/$(7)_drc.rpt \
		PEA_PENDING=$(PEA_ROOT)/signoff/pending PEA_FLOW=$(PEA_ROOT)/flow \
		$(ROUTE_CHECK) > $(2)/reports/$(7)_$$mode.txt 2>&1 || status=1; \
		grep -E '^(pass|pending|FAIL)|failed,' $(2)/reports/$(7)_$$mode.txt \
			|| { tail -20 $(2)/reports/$(7)_$$mode.txt; status=1; }; \
	done; exit $$status
endef

check-route-tile: $(TILE_BUILD)/stamp/final
	$(call route_check,tile,$(TILE_BUILD),$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB),$(STD_FAST_LIB),check_route)

check-route-top: $(TOP_BUILD)/stamp/final
	$(call route_check,top,$(TOP_BUILD),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB) $(TOP_SLOW_LIBS),$(STD_FAST_LIB) $(TOP_FAST_LIBS),check_route)

# The check must reject the tile's global-routed database, whose nets have
# no wires yet.
check-route-bad: $(TILE_BUILD)/stamp/final
	if $(MAKE) --no-print-directory check-route-bad-run; then \
		echo "the routing check passed a database without wires"; exit 1; fi
	if $(MAKE) --no-print-directory check-route-bad-drc-run; then \
		echo "the routing check passed a database with a shifted cell"; exit 1; fi
	grep -qE '^(FAIL|pending) +pea_tile:routing:rules/' $(TILE_BUILD)/reports/check_route_bad_drc_func.txt \
		|| { echo "the routing check missed the shifted cell's DRC markers"; exit 1; }
	grep -qE '^FAIL +pea_tile:routing:partial:' $(TILE_BUILD)/reports/check_route_bad_drc_func.txt \
		|| { echo "the routing check missed the shifted cell's open nets"; exit 1; }

check-route-bad-run:
	$(call route_check,tile,$(TILE_BUILD),$(TILE_RESULTS)/5_1_grt.odb,$(TILE_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB),$(STD_FAST_LIB),check_route_bad)

# The check must also see the router DRC markers and the open nets round a
# routed flop that was moved a site off its wires.
check-route-bad-drc-run: export PEA_FAULT := $(PEA_ROOT)/tests/cases/checks/shifted_cell.tcl
check-route-bad-drc-run:
	$(call route_check,tile,$(TILE_BUILD),$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB),$(STD_FAST_LIB),check_route_bad_drc)

check-route: check-route-bad check-route-tile check-route-top

# equivalence of the synthesized netlist
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call equiv,LEVEL,BUILD,REFERENCE OPTIONS,LIBERTY,CLOCKS,EXTRA JOB LINES)
define equiv
	rm -rf $(2)/equiv && mkdir -p $(2)/equiv/in
	cd $(PEA_ROOT) && $(SYNTH) ref --top pea_$(1) --lib $(STD_SLOW_LIB) $(3) \
		-o $(2)/equiv/in/reference.v $(RTL_FILES) > $(2)/equiv/reference.log 2>&1 \
		|| (tail -20 $(2)/equiv/reference.log; false)
	cp $(2)/synth/pea_$(1).v $(2)/equiv/in/netlist.v
	cp -r $(2)/synth/stages $(2)/equiv/in/stages
	printf '%s\n' "input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'pea_$(1)'" "verilog_design2_top: 'pea_$(1)'" \
		"liberty_files: [$(4)]" "mode: replace" "golden_x: free" "coarse_cells: true" \
		"clock: [$(5)]" "hints: ['in/stages']" "budget_wall_s: 3600" "threads: $(FLOW_THREADS)" \
		$(6) > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
		|| (tail -20 equiv.log; false)
	grep Verdict $(2)/equiv/equiv.log
endef

tile-equiv: $(TILE_BUILD)/stamp/synth
	$(call equiv,tile,$(TILE_BUILD),,'$(STD_SLOW_LIB)','clk',)

# The ring clock is a second clock, so the pulse guard is off and sign-off's
# crossing check judges its crossings.
top-equiv: $(TOP_BUILD)/stamp/synth
	$(call equiv,top,$(TOP_BUILD),--blackbox pea_tile \
		$(foreach sram,$(SRAMS),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib),\
		'$(STD_SLOW_LIB)'$(foreach sram,$(SRAMS),$(comma) '$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib'),\
		'clk'$(comma) 'clk_ring',"control_rule: off")

# equivalence of the routed netlists
# Scan is taken off both sides. scan_en is held at 0, scan_out leaves the
# reference and a netlist copy, and that copy ties the tiles' scan inputs
# low and has the gate copies merged back (scan_off.py).
# $(call route_equiv,LEVEL,BUILD,RESULTS,REFERENCE OPTIONS,LIBERTY,CLOCKS,BLOCKS,EXTRA JOB LINES[,RTL])
define route_equiv
	rm -rf $(2)/equiv_route && mkdir -p $(2)/equiv_route/in
	cd $(PEA_ROOT) && $(SYNTH) ref --top pea_$(1) --lib $(STD_SLOW_LIB) $(4) --remove-port scan_out \
		-o $(2)/equiv_route/in/reference.v $(or $(9),$(RTL_FILES)) > $(2)/equiv_route/reference.log 2>&1 \
		|| (tail -20 $(2)/equiv_route/reference.log; false)
	python3 $(PEA_ROOT)/tools/scan_off.py $(3)/6_final.v $(2)/equiv_route/in/netlist.v pea_$(1) $(7)
	cp -r $(2)/synth/stages $(2)/equiv_route/in/stages
	printf '%s\n' "input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'pea_$(1)'" "verilog_design2_top: 'pea_$(1)'" \
		"liberty_files: [$(5)]" "mode: replace" "golden_x: free" "coarse_cells: true" \
		"clock: [$(6)]" "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 3600" \
		"threads: $(FLOW_THREADS)" $(8) > $(2)/equiv_route/job.yaml
	cd $$(realpath $(2)/equiv_route) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
		|| (tail -20 equiv.log; false)
	grep Verdict $(2)/equiv_route/equiv.log
endef

tile-route-equiv: $(TILE_BUILD)/stamp/final
	$(call route_equiv,tile,$(TILE_BUILD),$(TILE_RESULTS),,'$(STD_SLOW_LIB)','clk',,)

top-route-equiv: $(TOP_BUILD)/stamp/final
	$(call route_equiv,top,$(TOP_BUILD),$(TOP_RESULTS),--blackbox pea_tile \
		$(foreach sram,$(SRAMS),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib),\
		'$(STD_SLOW_LIB)'$(foreach sram,$(SRAMS),$(comma) '$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib'),\
		'clk'$(comma) 'clk_ring',pea_tile,"control_rule: off")

# The merge must refuse a copy of a clock gate whose enable differs from its
# gate's. $(call gate_merge_bad,BUILD,RESULTS)
define gate_merge_bad
	@mkdir -p $(1)/equiv_bad
	sed -f $(PEA_ROOT)/tests/cases/checks/gate_copy_wrong_enable.sed $(2)/6_final.v > $(1)/equiv_bad/netlist.v
	if python3 $(PEA_ROOT)/tools/scan_off.py $(1)/equiv_bad/netlist.v $(1)/equiv_bad/merged.v \
		pea_top pea_tile > $(1)/equiv_bad/merge.log 2>&1; then \
		echo "the gate merge took a copy with another enable"; exit 1; fi
	grep -q 'takes GATE from' $(1)/equiv_bad/merge.log \
		|| { cat $(1)/equiv_bad/merge.log; echo "the gate merge failed for another reason"; exit 1; }
	@echo "the gate merge refuses a copy with another enable, as it must"
endef

gate-merge-bad: $(TOP_BUILD)/stamp/final
	$(call gate_merge_bad,$(TOP_BUILD),$(TOP_RESULTS))

route-equiv: tile-route-equiv top-route-equiv gate-merge-bad

# floorplan and scan targets on the placed DEF
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit $(PEA_ROOT)/flow/check_floorplan.tcl
TILE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_LEFS = $(TILE_LEFS) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TILE_VIEWS)/pea_tile.lef

check-floorplan-tile: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/reports
	PEA_LEVEL=tile PEA_DEF=$< PEA_CONFIG=$(PEA_ROOT)/flow/tile/config.mk PEA_LEFS="$(TILE_LEFS)" \
		$(CHECK_FLOORPLAN) > $(TILE_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -v '^\[INFO' $(TILE_BUILD)/reports/check_floorplan.txt; exit $$status

check-floorplan-top: $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/reports
	PEA_LEVEL=top PEA_DEF=$< PEA_CONFIG=$(PEA_ROOT)/flow/top/config.mk PEA_LEFS="$(TOP_LEFS)" \
		$(CHECK_FLOORPLAN) > $(TOP_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -v '^\[INFO' $(TOP_BUILD)/reports/check_floorplan.txt; exit $$status

# The checker must reject this tile, whose side pins are swapped and whose
# second chain runs through a plain flop.
check-floorplan-bad:
	if PEA_LEVEL=tile PEA_DEF=$(PEA_ROOT)/tests/cases/flow/tile_pins_swapped.def \
		PEA_CONFIG=$(PEA_ROOT)/flow/tile/config.mk PEA_LEFS="$(TILE_LEFS)" $(CHECK_FLOORPLAN); then \
		echo "the floorplan check passed a bad tile"; exit 1; fi

check-floorplan: check-floorplan-bad check-floorplan-tile check-floorplan-top

# hand-off views under build/handoff
# Files that only the checks read go to build/top/handoff_work.
# From release 2.1 the hand-off is the top and the tile with spares, with
# the list of spares.
HANDOFF := $(PEA_ROOT)/build/handoff
HANDOFF_WORK := $(TOP_BUILD)/handoff_work
HANDOFF_LAYOUT := $(PEA_ROOT)/build/top_spares
HANDOFF_RESULTS := $(HANDOFF_LAYOUT)/orfs/results/ihp-sg13g2/pea_top/base
HANDOFF_TILE := $(PEA_ROOT)/build/tile_spares
HANDOFF_TILE_RESULTS := $(HANDOFF_TILE)/orfs/results/ihp-sg13g2/pea_tile/base
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/views
HANDOFF_TOP_LEFS = $(TILE_LEFS) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(HANDOFF_TILE_VIEWS)/pea_tile.lef
HANDOFF_ENV = PEA_ODB=$(HANDOFF_RESULTS)/6_final.odb PEA_SPEF=$(HANDOFF_WORK)/pea_top.spef \
	PEA_TILE_SPEF=$(HANDOFF_WORK)/pea_tile.spef PEA_SDC=$(PEA_ROOT)/flow/pea_top.sdc PEA_FLOW=$(PEA_ROOT)/flow \
	PEA_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) PEA_SRAM_DIR=$(SRAM_DIR) PEA_SRAMS="$(SRAMS)"

.PHONY: handoff
handoff: $(TOP_BUILD)/stamp/handoff

$(TOP_BUILD)/key/handoff: $(HANDOFF_LAYOUT)/stamp/gds $(HANDOFF_TILE)/stamp/views FORCE
	$(call update_key,$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds \
		$(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_RESULTS)/6_final.def $(HANDOFF_TILE_VIEWS)/pea_tile_slow.lib \
		$(HANDOFF_TILE_VIEWS)/pea_tile_typ.lib $(HANDOFF_TILE_VIEWS)/pea_tile_fast.lib $(HANDOFF_TILE_VIEWS)/pea_tile.lef \
		$(PEA_ROOT)/flow/pea_top.sdc $(PEA_ROOT)/flow/handoff_views.tcl $(PEA_ROOT)/flow/handoff_sdc.tcl \
		$(PEA_ROOT)/flow/handoff_extraction.tcl $(PEA_ROOT)/flow/corner_parasitics.tcl \
		$(PEA_ROOT)/flow/via_resistance.tcl $(PEA_ROOT)/scripts/write_netlist.tcl \
		$(HANDOFF_TILE)/final.def $(HANDOFF_LAYOUT)/final.def $(PEA_ROOT)/scripts/spare_list.tcl)

$(TOP_BUILD)/stamp/handoff: $(TOP_BUILD)/key/handoff
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)
	PEA_ODB=$(HANDOFF_RESULTS)/6_final.odb PEA_SPEF=$(HANDOFF_WORK)/pea_top.spef PEA_FLOW=$(PEA_ROOT)/flow \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_extraction.tcl \
		> $(HANDOFF)/logs/extraction_top.log 2>&1 || { tail -20 $(HANDOFF)/logs/extraction_top.log; exit 1; }
	PEA_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb PEA_SPEF=$(HANDOFF_WORK)/pea_tile.spef PEA_FLOW=$(PEA_ROOT)/flow \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_extraction.tcl \
		> $(HANDOFF)/logs/extraction_tile.log 2>&1 || { tail -20 $(HANDOFF)/logs/extraction_tile.log; exit 1; }
	for corner in slow typ fast; do \
		$(HANDOFF_ENV) PEA_VIEWS=1 PEA_MODE=func PEA_CORNER=$$corner PEA_OUT=$(HANDOFF) \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_views.tcl > $(HANDOFF)/logs/$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		$(HANDOFF_ENV) PEA_MODE=$$mode PEA_OUT=$(HANDOFF) PEA_SPEF_SLOW=$(HANDOFF)/pea_top_slow.spef \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$$mode.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/sdc_$$mode.log; exit 1; }; \
	done
	$(HANDOFF_ENV) PEA_VIEWS=1 PEA_MODE=func PEA_OUT=$(HANDOFF_WORK) PEA_SPEF_SLOW=$(HANDOFF)/pea_top_slow.spef \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_views.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/sdc_views.log; exit 1; }
	PEA_LEFS="$(TILE_LEFS)" PEA_DEF=$(HANDOFF_TILE_RESULTS)/6_final.def PEA_NETLIST=$(HANDOFF)/pea_tile.v \
		openroad -no_init -no_splash -exit $(PEA_ROOT)/scripts/write_netlist.tcl > $(HANDOFF)/logs/netlist_tile.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/netlist_tile.log; exit 1; }
	PEA_LEFS="$(HANDOFF_TOP_LEFS)" PEA_DEF=$(HANDOFF_RESULTS)/6_final.def PEA_NETLIST=$(HANDOFF)/pea_top.v \
		openroad -no_init -no_splash -exit $(PEA_ROOT)/scripts/write_netlist.tcl > $(HANDOFF)/logs/netlist_top.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/netlist_top.log; exit 1; }
	$(call write_spare_list,$(HANDOFF)/pea_top_spares.csv,$(HANDOFF)/logs/spare_list.log)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/pea_top.gds
	@mkdir -p $(@D)
	@touch $@
