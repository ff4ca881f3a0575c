# ECO 1 on the routed top of release 1.1: synthesis of the patched RTL,
# then the layout ECO as a variant of the top's flow

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,rtl/pea_pkg.sv $(filter-out rtl/pea_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/pea_top/eco1
ECO_LOGS := $(TOP_BUILD)/orfs/logs/ihp-sg13g2/pea_top/eco1
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco1

.PHONY: eco-synth eco-plan eco-route eco-gds

# synthesis of the patched RTL, as the release's top
$(ECO_BUILD)/key/synth: $(ECO_SRC)/stamp FORCE
	$(call update_key,$(ECO_RTL) tools/synth_top.tcl flow/pea_top.sdc)

$(ECO_BUILD)/stamp/synth: $(ECO_BUILD)/key/synth
	@mkdir -p $(ECO_BUILD)/synth $(@D)
	cd $(PEA_ROOT) && $(SYNTH_ENV) $(SYNTH) --run-record $(ECO_BUILD)/synth/run.json \
		tools/synth_top.tcl $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|^cells|^registers|^area' $(ECO_BUILD)/synth/synth.log
	@touch $@

eco-synth: $(ECO_BUILD)/stamp/synth

# plan: the cones that differ, mapped onto the routed top
ECO_PLAN_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

$(ECO_BUILD)/key/plan: $(ECO_BUILD)/stamp/synth $(TOP_BUILD)/stamp/gds FORCE
	$(call update_key,$(ECO_BUILD)/synth/pea_top.v $(TOP_BUILD)/synth/pea_top.v $(TOP_BUILD)/final.v \
		$(TILE_BUILD)/final.v scripts/eco_cones.py scripts/netlist.py scripts/cell_models.py)

$(ECO_BUILD)/stamp/plan: $(ECO_BUILD)/key/plan
	python3 scripts/eco_cones.py $(foreach lib,$(ECO_PLAN_LIBS),--liberty $(lib)) --block $(TILE_BUILD)/final.v \
		--top pea_top --old $(TOP_BUILD)/synth/pea_top.v --new $(ECO_BUILD)/synth/pea_top.v \
		--routed $(TOP_BUILD)/final.v --output $(ECO_BUILD)/plan.tcl
	@touch $@

eco-plan: $(ECO_BUILD)/stamp/plan

# layout ECO, from the release's routed database
$(ECO_BUILD)/key/route: $(ECO_BUILD)/stamp/plan $(TOP_BUILD)/stamp/gds FORCE
	$(call update_key,$(ECO_BUILD)/plan.tcl $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) \
		flow/top_eco1.tcl flow/eco_decaps.tcl flow/corner_parasitics.tcl flow/via_resistance.tcl)

$(ECO_BUILD)/stamp/route: $(ECO_BUILD)/key/route
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(@D)
	cp $(TOP_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_3_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(PEA_ROOT)/flow/top_eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
		PEA_ECO_PLAN=$(abspath $(ECO_BUILD)/plan.tcl) > /dev/null \
		|| { tail -30 $(ECO_LOGS)/5_4_eco1.log; exit 1; }
	grep -q '^FLW-0973\|nets with changed pins' $(ECO_LOGS)/5_4_eco1.log
	test -s $(ECO_RESULTS)/5_route.odb
	@touch $@

eco-route: $(ECO_BUILD)/stamp/route

$(ECO_BUILD)/stamp/gds: $(ECO_BUILD)/stamp/route
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	@touch $@

eco-gds: $(ECO_BUILD)/stamp/gds

# own checks on the ECO'd top, with the patched RTL and testbench, in a
# folder of their own
ECO_CHECK_SETTINGS = CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECKS=$(PEA_ROOT)/build/checks_eco1 \
	CHECK_RTL="$(abspath $(ECO_RTL))" \
	CHECK_TB_FILES="$(abspath $(ECO_SRC)/tb/pea_tb_ring_stage.sv $(ECO_SRC)/tb/pea_tb.sv)" \
	CHECK_X_DEFINES=+define+PEA_X_CAPTURE

.PHONY: eco-own-checks eco-check-x-bad
eco-own-checks: $(ECO_BUILD)/stamp/gds
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

# The read-back part of the reset run must fail on the release's layout,
# which has no capture.
eco-check-x-bad:
	if $(MAKE) --no-print-directory check-x CHECKS=$(PEA_ROOT)/build/checks_eco1_bad \
		CHECK_X_DEFINES=+define+PEA_X_CAPTURE > $(PEA_ROOT)/build/checks_eco1_bad.log 2>&1; then \
		echo "the reset run passed a read-back on the release's layout"; exit 1; fi
	grep -E '^ +FAIL +read-back differs' $(PEA_ROOT)/build/checks_eco1_bad.log \
		|| { tail -20 $(PEA_ROOT)/build/checks_eco1_bad.log; echo "the reset run failed for another reason"; exit 1; }
