# Memory column trial, under build/trial only

TRIAL_BUILD := $(PEA_ROOT)/build/trial
TRIAL_RESULTS := $(TRIAL_BUILD)/orfs/results/ihp-sg13g2/pea_slice/base
TRIAL_REPORTS := $(TRIAL_BUILD)/orfs/reports/ihp-sg13g2/pea_slice/base
TRIAL_THREADS := 4
TRIAL_ORFS = $(MAKE) --no-print-directory -C $(PEA_ROOT) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR) NUM_CORES=$(TRIAL_THREADS) \
	DESIGN_CONFIG=$(PEA_ROOT)/flow/trial/config.mk WORK_HOME=$(TRIAL_BUILD)/orfs \
	PEA_ROUTER_SETTINGS_TCL=$(PEA_ROOT)/tools/top_settings.tcl
TRIAL_STAGES := do-1_synth do-floorplan do-place do-cts do-5_1_grt do-5_2_route

# $(call trial_check,DATABASE,REPORT,ROUTER DRC REPORT)
define trial_check
	@mkdir -p $(TRIAL_BUILD)/reports
	PEA_ODB=$(1) PEA_DRC_REPORT=$(TRIAL_BUILD)/reports/$(2)_drc.rpt PEA_ROUTER_DRC=$(3) \
		$(PNR) -threads $(TRIAL_THREADS) -exit $(PEA_ROOT)/flow/trial_check.tcl \
		> $(TRIAL_BUILD)/reports/$(2).txt 2>&1; status=$$?; \
		grep -E '^(pass|FAIL|count)' $(TRIAL_BUILD)/reports/$(2).txt || tail -20 $(TRIAL_BUILD)/reports/$(2).txt; \
		exit $$status
endef

.PHONY: trial trial-synth trial-layout trial-check trial-check-bad

trial:
	$(MAKE) --no-print-directory trial-synth
	$(MAKE) --no-print-directory trial-layout
	$(MAKE) --no-print-directory trial-check-bad
	$(MAKE) --no-print-directory trial-check

trial-synth:
	rm -rf $(TRIAL_BUILD)/synth $(TRIAL_BUILD)/orfs && mkdir -p $(TRIAL_BUILD)/synth $(TRIAL_RESULTS)
	cd $(PEA_ROOT) && start=$$(date +%s) && \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(TRIAL_THREADS) \
		$(SYNTH) --run-record $(TRIAL_BUILD)/synth/run.json tools/synth_slice.tcl $(TRIAL_BUILD)/synth \
		$(RTL_FILES) > $(TRIAL_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TRIAL_BUILD)/synth/synth.log; exit 1; }; \
		echo "synthesis $$(( $$(date +%s) - start )) s" > $(TRIAL_BUILD)/times.txt
	grep -E 'FLOW-040|^cells|^registers|^area' $(TRIAL_BUILD)/synth/synth.log
	cp $(TRIAL_BUILD)/synth/pea_slice.v $(TRIAL_RESULTS)/1_2_yosys.v
	cp $(PEA_ROOT)/flow/trial/pea_slice.sdc $(TRIAL_RESULTS)/1_2_yosys.sdc

trial-layout:
	@test -n "$(PNR)" || (echo "laypnr is not on the path"; false)
	for stage in $(TRIAL_STAGES); do \
		start=$$(date +%s); \
		$(TRIAL_ORFS) $$stage || exit 1; \
		echo "$${stage#do-} $$(( $$(date +%s) - start )) s" >> $(TRIAL_BUILD)/times.txt; \
	done
	cat $(TRIAL_BUILD)/times.txt

trial-check:
	$(call trial_check,$(TRIAL_RESULTS)/5_2_route.odb,trial_check,$(TRIAL_REPORTS)/5_route_drc.rpt)

# The check must reject the global-routed database, whose nets have no
# wires yet.
trial-check-bad:
	if $(MAKE) --no-print-directory trial-check-bad-run; then \
		echo "the trial check passed a database without wires"; exit 1; fi
	@echo "the trial check rejects the global-routed database, as it must"

.PHONY: trial-check-bad-run
trial-check-bad-run:
	$(call trial_check,$(TRIAL_RESULTS)/5_1_grt.odb,trial_check_bad,$(TRIAL_REPORTS)/5_route_drc.rpt)
