# Release 2.1: spare cells as a stage on release 2.0's routed tile and
# compact top (levels pea_tile_spares and pea_top_spares). Each level's stage
# (flow/spares.tcl) runs on a copy of the release's 5_route database in a
# build folder of its own; the router's final steps then run from there.

SPARE_HOOKS := $(addprefix $(PEA_ROOT)/flow/,spares.tcl spare_lib.tcl corner_parasitics.tcl via_resistance.tcl \
	reroute_opens.tcl)

# tile
TILE_SPARES_BUILD := $(PEA_ROOT)/build/tile_spares
TILE_SPARES_RESULTS := $(TILE_SPARES_BUILD)/orfs/results/ihp-sg13g2/pea_tile/base
TILE_SPARES_LOGS := $(TILE_SPARES_BUILD)/orfs/logs/ihp-sg13g2/pea_tile/base
TILE_SPARES_REPORTS := $(TILE_SPARES_BUILD)/orfs/reports/ihp-sg13g2/pea_tile/base
TILE_SPARES_VIEWS := $(TILE_SPARES_BUILD)/views
TILE_SPARES_CONFIG := $(PEA_ROOT)/flow/spares/tile.mk
TILE_SPARES_ORFS = $(ORFS) DESIGN_CONFIG=$(PEA_ROOT)/flow/tile/config.mk WORK_HOME=$(TILE_SPARES_BUILD)/orfs \
	PEA_CTS_OPTIONS="$(TILE_CTS_OPTIONS)" PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/tile_settings.tcl \
	PEA_SPARE_CONFIG=$(TILE_SPARES_CONFIG)

# top, on the tile's new views
TOP_SPARES_BUILD := $(PEA_ROOT)/build/top_spares
TOP_SPARES_RESULTS := $(TOP_SPARES_BUILD)/orfs/results/ihp-sg13g2/pea_top/base
TOP_SPARES_LOGS := $(TOP_SPARES_BUILD)/orfs/logs/ihp-sg13g2/pea_top/base
TOP_SPARES_REPORTS := $(TOP_SPARES_BUILD)/orfs/reports/ihp-sg13g2/pea_top/base
TOP_SPARES_CONFIG := $(PEA_ROOT)/flow/spares/top.mk
TOP_SPARES_ORFS = $(ORFS) DESIGN_CONFIG=$(PEA_ROOT)/flow/compact/config.mk WORK_HOME=$(TOP_SPARES_BUILD)/orfs \
	PEA_TILE_VIEWS=$(TILE_SPARES_VIEWS) PEA_CTS_OPTIONS="$(COMPACT_CTS_OPTIONS)" \
	PEA_TRUNK_LAYER_TCL=$(PEA_ROOT)/tools/trunk_layer.tcl \
	PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/top_settings.tcl \
	PEA_ECO_TREE_TCL=$(PEA_ROOT)/tools/eco_clock_tree.tcl PEA_ECO_MAX_SKEW=0.20 \
	PEA_TILE_LATENCY=$(TILE_SPARES_VIEWS)/pea_tile_latency_slow.txt \
	PEA_SPARE_CONFIG=$(TOP_SPARES_CONFIG)

.PHONY: tile-spares-plan top-spares-plan tile-spares tile-spares-route tile-spares-gds tile-spares-views \
	top-spares top-spares-route top-spares-gds spares-route spares-gds

# $(call spare_stage,LEVEL,START RESULTS,START STAMP,EXTRA INPUTS)
# The stage, then the open-net step, writing 5_route.odb; then fill, the
# final report and the GDS as the release's flow runs them.
define spare_stage
$$($(1)_SPARES_BUILD)/key/spares: $(3) FORCE
	$$(call update_key,$(2)/5_route.odb $(2)/5_route.sdc $$($(1)_SPARES_CONFIG) $(SPARE_HOOKS) $(4))

$$($(1)_SPARES_BUILD)/stamp/spares: $$($(1)_SPARES_BUILD)/key/spares
	@test -n "$$(PNR)" || (echo "laypnr is not on the path"; false)
	rm -rf $$($(1)_SPARES_BUILD)/orfs && mkdir -p $$($(1)_SPARES_RESULTS) $$(@D)
	cp $(2)/5_route.odb $$($(1)_SPARES_RESULTS)/5_3_start.odb
	cp $(2)/5_route.sdc $$($(1)_SPARES_RESULTS)/5_3_start.sdc
	$$($(1)_SPARES_ORFS) run RUN_SCRIPT=$(PEA_ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=5_4_spares > /dev/null \
		|| { tail -30 $$($(1)_SPARES_LOGS)/5_4_spares.log; exit 1; }
	$$($(1)_SPARES_ORFS) run RUN_SCRIPT=$(PEA_ROOT)/flow/reroute_opens.tcl RUN_LOG_NAME_STEM=5_7_opens > /dev/null \
		|| { tail -30 $$($(1)_SPARES_LOGS)/5_7_opens.log; exit 1; }
	$$(call save_def,$$($(1)_SPARES_BUILD),$$($(1)_SPARES_RESULTS),5_route)
	@touch $$@

$$($(1)_SPARES_BUILD)/stamp/final: $$($(1)_SPARES_BUILD)/stamp/spares
	$$($(1)_SPARES_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call save_def,$$($(1)_SPARES_BUILD),$$($(1)_SPARES_RESULTS),6_final)
	@touch $$@

$$($(1)_SPARES_BUILD)/stamp/gds: $$($(1)_SPARES_BUILD)/stamp/final
	$$($(1)_SPARES_ORFS) do-gds
	cp $$($(1)_SPARES_RESULTS)/6_final.def $$($(1)_SPARES_BUILD)/final.def
	cp $$($(1)_SPARES_RESULTS)/6_final.gds $$($(1)_SPARES_BUILD)/final.gds
	cp $$($(1)_SPARES_RESULTS)/6_final.v $$($(1)_SPARES_BUILD)/final.v
	@touch $$@

# the plan alone: groups, decaps and disturbed nets, without routing
$(1)_SPARES_PLAN := $$($(1)_SPARES_BUILD)_plan
$$($(1)_SPARES_PLAN)/stamp: $$($(1)_SPARES_BUILD)/key/spares
	rm -rf $$($(1)_SPARES_PLAN) && mkdir -p $$($(1)_SPARES_PLAN)/orfs/results/ihp-sg13g2/$(5)/base
	cp $(2)/5_route.odb $$($(1)_SPARES_PLAN)/orfs/results/ihp-sg13g2/$(5)/base/5_3_start.odb
	cp $(2)/5_route.sdc $$($(1)_SPARES_PLAN)/orfs/results/ihp-sg13g2/$(5)/base/5_3_start.sdc
	$$($(1)_SPARES_ORFS) WORK_HOME=$$($(1)_SPARES_PLAN)/orfs PEA_SPARE_PLAN_ONLY=1 PEA_SPARE_DEBUG=1 \
		run RUN_SCRIPT=$(PEA_ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=5_4_spares > /dev/null \
		|| { tail -30 $$($(1)_SPARES_PLAN)/orfs/logs/ihp-sg13g2/$(5)/base/5_4_spares.log; exit 1; }
	cp $$($(1)_SPARES_PLAN)/orfs/reports/ihp-sg13g2/$(5)/base/5_4_spares_plan.txt $$($(1)_SPARES_PLAN)/plan.txt
	grep -E '^(spare groups|decaps|nets with|spare inputs|clock leaves)' $$($(1)_SPARES_PLAN)/plan.txt
	@touch $$@
endef

$(eval $(call spare_stage,TILE,$(TILE_RESULTS),$(TILE_BUILD)/stamp/gds,$(TILE_CONFIG),pea_tile))

tile-spares-plan: $(TILE_SPARES_PLAN)/stamp
tile-spares: $(TILE_SPARES_BUILD)/stamp/spares
tile-spares-route: $(TILE_SPARES_BUILD)/stamp/final
tile-spares-gds: $(TILE_SPARES_BUILD)/stamp/gds

$(eval $(call spare_stage,TOP,$(COMPACT_RESULTS),$(COMPACT_BUILD)/stamp/gds $(TILE_SPARES_BUILD)/stamp/views,\
	$(COMPACT_CONFIG) $(TILE_SPARES_VIEWS)/pea_tile.lef $(TILE_SPARES_VIEWS)/pea_tile_slow.lib \
	$(TILE_SPARES_VIEWS)/pea_tile_fast.lib $(TILE_SPARES_VIEWS)/pea_tile.gds,pea_top))

top-spares-plan: $(TOP_SPARES_PLAN)/stamp
top-spares: $(TOP_SPARES_BUILD)/stamp/spares
top-spares-route: $(TOP_SPARES_BUILD)/stamp/final
top-spares-gds: $(TOP_SPARES_BUILD)/stamp/gds
spares-route: tile-spares-route top-spares-route
spares-gds: tile-spares-gds top-spares-gds

# the tile's views, as the release's are written: one session a corner
$(TILE_SPARES_BUILD)/key/views: $(TILE_SPARES_BUILD)/stamp/gds FORCE
	$(call update_key,$(TILE_SPARES_RESULTS)/6_final.odb $(TILE_SPARES_RESULTS)/6_final.gds \
		$(PEA_ROOT)/flow/pea_tile.sdc $(PEA_ROOT)/flow/tile_views.tcl $(PEA_ROOT)/flow/corner_parasitics.tcl \
		$(PEA_ROOT)/flow/handoff_extraction.tcl $(PEA_ROOT)/flow/via_resistance.tcl)

$(TILE_SPARES_BUILD)/stamp/views: $(TILE_SPARES_BUILD)/key/views
	@mkdir -p $(TILE_SPARES_VIEWS)
	PEA_ODB=$(TILE_SPARES_RESULTS)/6_final.odb PEA_SPEF=$(TILE_SPARES_VIEWS)/extraction/pea_tile.spef \
		PEA_FLOW=$(PEA_ROOT)/flow $(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/handoff_extraction.tcl \
		> $(TILE_SPARES_VIEWS)/extraction.log 2>&1 || { tail -20 $(TILE_SPARES_VIEWS)/extraction.log; exit 1; }
	for corner in slow fast typ; do \
		PEA_MODE=func PEA_VIEWS=1 PEA_CORNER=$$corner PEA_ODB=$(TILE_SPARES_RESULTS)/6_final.odb \
		PEA_SPEF=$(TILE_SPARES_VIEWS)/extraction/pea_tile.spef PEA_OUT=$(TILE_SPARES_VIEWS) \
		PEA_SDC=$(PEA_ROOT)/flow/pea_tile.sdc PEA_FLOW=$(PEA_ROOT)/flow \
		$(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/tile_views.tcl > $(TILE_SPARES_VIEWS)/$$corner.log 2>&1 \
		|| { tail -20 $(TILE_SPARES_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(TILE_SPARES_RESULTS)/6_final.gds $(TILE_SPARES_VIEWS)/pea_tile.gds
	@touch $@

tile-spares-views: $(TILE_SPARES_BUILD)/stamp/views

# spare report of each level, at the typical corner (slews) and the fast
# corner (hold), on the nominal extraction of the open-net step
SPARE_REPORT = $(PNR) -threads $(FLOW_THREADS) -exit $(PEA_ROOT)/flow/spare_report.tcl
TILE_SPARE_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_SPARE_LIBS_fast := $(STD_FAST_LIB)
TOP_SPARE_LIBS_typ = $(TILE_SPARE_LIBS_typ) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(TILE_SPARES_VIEWS)/pea_tile_typ.lib
TOP_SPARE_LIBS_fast = $(STD_FAST_LIB) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(TILE_SPARES_VIEWS)/pea_tile_fast.lib

# $(call spare_report,LEVEL,NAME,SDC,START DEF,REPORT,FAULT)
define spare_report
	@mkdir -p $($(1)_SPARES_BUILD)/reports
	@status=0; for corner in typ fast; do \
		PEA_LEVEL=$(2) PEA_CORNER=$$corner PEA_MODE=func PEA_ODB=$($(1)_SPARES_RESULTS)/6_final.odb \
		PEA_SPEF=$($(1)_SPARES_RESULTS)/5_7_opens_1.spef PEA_SDC=$(PEA_ROOT)/flow/$(3) \
		PEA_LIBS="$$([ $$corner = typ ] && echo '$($(1)_SPARE_LIBS_typ)' || echo '$($(1)_SPARE_LIBS_fast)')" \
		PEA_SPARE_CONFIG=$($(1)_SPARES_CONFIG) PEA_START_DEF=$(4) PEA_FLOW=$(PEA_ROOT)/flow \
		PEA_OUT_DIR=$($(1)_SPARES_BUILD)/reports PEA_FAULT=$(6) \
		$(SPARE_REPORT) > $($(1)_SPARES_BUILD)/reports/$(5)_$$corner.txt 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|failed$$' $($(1)_SPARES_BUILD)/reports/$(5)_$$corner.txt \
			|| { tail -20 $($(1)_SPARES_BUILD)/reports/$(5)_$$corner.txt; status=1; }; \
	done; exit $$status
endef

.PHONY: spare-report-tile spare-report-top spare-report spare-report-bad
spare-report-tile: $(TILE_SPARES_BUILD)/stamp/gds
	$(call spare_report,TILE,pea_tile_spares,pea_tile.sdc,$(TILE_BUILD)/final.def,spares,)

spare-report-top: $(TOP_SPARES_BUILD)/stamp/gds
	$(call spare_report,TOP,pea_top_spares,pea_top.sdc,$(COMPACT_BUILD)/final.def,spares,)

spare-report: spare-report-tile spare-report-top

# route check, routed equivalence and the gate merge's bad input on the
# levels with spares
ROUTE_CHECK_SDC_tile_spares := pea_tile.sdc
ROUTE_CHECK_SDC_top_spares := pea_top.sdc
TOP_SPARES_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_SPARES_VIEWS)/pea_tile_slow.lib
TOP_SPARES_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_SPARES_VIEWS)/pea_tile_fast.lib

.PHONY: check-route-tile-spares check-route-top-spares check-route-spares tile-spares-route-equiv \
	top-spares-route-equiv spares-gate-merge-bad spares-route-equiv
check-route-tile-spares: $(TILE_SPARES_BUILD)/stamp/final
	$(call route_check,tile_spares,$(TILE_SPARES_BUILD),$(TILE_SPARES_RESULTS)/6_final.odb,$(TILE_SPARES_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB),$(STD_FAST_LIB),check_route)

check-route-top-spares: $(TOP_SPARES_BUILD)/stamp/final
	$(call route_check,top_spares,$(TOP_SPARES_BUILD),$(TOP_SPARES_RESULTS)/6_final.odb,$(TOP_SPARES_RESULTS)/6_final.spef,\
		$(STD_SLOW_LIB) $(TOP_SPARES_SLOW_LIBS),\
		$(STD_FAST_LIB) $(TOP_SPARES_FAST_LIBS),check_route)

check-route-spares: check-route-tile-spares check-route-top-spares

# The references are the tile's RTL and the top's RTL, synthesized as the
# netlists were. The synthesis hints are
# the release's.
tile-spares-route-equiv: $(TILE_SPARES_BUILD)/stamp/final $(TILE_BUILD)/stamp/synth
	ln -sfn $(TILE_BUILD)/synth $(TILE_SPARES_BUILD)/synth
	$(call route_equiv,tile,$(TILE_SPARES_BUILD),$(TILE_SPARES_RESULTS),,'$(STD_SLOW_LIB)','clk',,)

top-spares-route-equiv: $(TOP_SPARES_BUILD)/stamp/final $(COMPACT_SYNTH)/stamp
	ln -sfn $(COMPACT_SYNTH) $(TOP_SPARES_BUILD)/synth
	$(call route_equiv,top,$(TOP_SPARES_BUILD),$(TOP_SPARES_RESULTS),--blackbox pea_tile \
		$(foreach sram,$(SRAMS),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib),\
		'$(STD_SLOW_LIB)'$(foreach sram,$(SRAMS),$(comma) '$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib'),\
		'clk'$(comma) 'clk_ring',pea_tile,"control_rule: off",$(RTL_FILES))

spares-gate-merge-bad: $(TOP_SPARES_BUILD)/stamp/final
	$(call gate_merge_bad,$(TOP_SPARES_BUILD),$(TOP_SPARES_RESULTS))

spares-route-equiv: tile-spares-route-equiv top-spares-route-equiv spares-gate-merge-bad

# The report must fail on the tile with the four faults of
# tests/cases/flow/spare_faults.tcl, and name each.
spare-report-bad: $(TILE_SPARES_BUILD)/stamp/gds
	if $(MAKE) --no-print-directory spare-report-bad-run > $(TILE_SPARES_BUILD)/spare_report_bad.log 2>&1; then \
		echo "the spare report passed a tile with four faults"; exit 1; fi
	grep -E '^FAIL .*every grid point has its group .*missing 07' $(TILE_SPARES_BUILD)/reports/spares_bad_typ.txt \
		&& grep -E '^FAIL .*every group within .*outside 10 ' $(TILE_SPARES_BUILD)/reports/spares_bad_typ.txt \
		&& grep -E '^FAIL .*every spare input tied .*spare_03_nand2_0/A on no net' $(TILE_SPARES_BUILD)/reports/spares_bad_typ.txt \
		&& grep -E '^FAIL .*every spare flop on a clk leaf .*\(no net\)' $(TILE_SPARES_BUILD)/reports/spares_bad_typ.txt \
		|| { grep '^FAIL' $(TILE_SPARES_BUILD)/reports/spares_bad_typ.txt; \
			echo "the spare report failed the bad tile for another reason"; exit 1; }
	@echo "the spare report fails the bad tile on all four faults, as it must"

.PHONY: spare-report-bad-run
spare-report-bad-run:
	$(call spare_report,TILE,pea_tile_spares,pea_tile.sdc,$(TILE_BUILD)/final.def,spares_bad,$(PEA_ROOT)/tests/cases/flow/spare_faults.tcl)
