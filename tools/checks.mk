# The project's own checks, of what sign-off does not measure

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS := $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3

CHECK_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECK_SRAM_DIR := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

CHECK_STA = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ODB = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_POPPY = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(CHECKS)/poppy

# Liberty by corner, cells before memories
check_libs = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(sram)_$(2).lib)
CHECK_LIBS_slow := $(call check_libs,slow_1p08V_125C,slow_1p08V_125C)
CHECK_LIBS_fast := $(call check_libs,fast_1p32V_m40C,fast_1p32V_m55C)
CHECK_LIBS_typ := $(call check_libs,typ_1p20V_25C,typ_1p20V_25C)

CHECK_TILE_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_TILE_VIEWS := $(CHECK_ROOT)/build/tile/views
CHECK_TOP_LEFS := $(CHECK_TILE_LEFS) $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(sram).lef) \
	$(CHECK_TILE_VIEWS)/pea_tile.lef

CHECK_SRAM_MODELS := $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(sram).v) \
	$(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# layout stage of each level
# CHECK_TILE_STAGE=placed and the like on the command line force a stage.
CHECK_TILE_RESULTS := $(CHECK_ROOT)/build/tile/orfs/results/ihp-sg13g2/pea_tile/base
CHECK_TOP_RESULTS := $(CHECK_ROOT)/build/top/orfs/results/ihp-sg13g2/pea_top/base
CHECK_TILE_STAGE ?= $(if $(wildcard $(CHECK_TILE_RESULTS)/6_final.def),routed,placed)
CHECK_TOP_STAGE ?= $(if $(wildcard $(CHECK_TOP_RESULTS)/6_final.def),routed,placed)
CHECK_STAGE := $(if $(filter routed-routed,$(CHECK_TILE_STAGE)-$(CHECK_TOP_STAGE)),routed,placed)
CHECK_LAYOUT := tile_$(CHECK_TILE_STAGE)_top_$(CHECK_TOP_STAGE)

ifeq ($(CHECK_TILE_STAGE),routed)
CHECK_TILE_DEF := $(CHECK_TILE_RESULTS)/6_final.def
else
CHECK_TILE_DEF := $(CHECK_ROOT)/build/tile/placed.def
endif
ifeq ($(CHECK_TOP_STAGE),routed)
CHECK_TOP_DEF := $(CHECK_TOP_RESULTS)/6_final.def
else
CHECK_TOP_DEF := $(CHECK_ROOT)/build/top/placed.def
endif
CHECK_TILE_NETLIST := $(CHECKS)/netlists/pea_tile_$(CHECK_TILE_STAGE).v
CHECK_TOP_NETLIST := $(CHECKS)/netlists/pea_top_$(CHECK_TOP_STAGE).v
CHECK_NETLISTS := $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)

ifeq ($(CHECK_STAGE),routed)
CHECK_CLOCK_TREE := 1
check_spef = $(CHECKS)/parasitics/pea_$(1)_$(2).spef
else
CHECK_CLOCK_TREE := 0
check_spef =
endif

# Layout-derived files are made by a make that reads this file alone, so a
# check never starts a flow stage and a missing file fails it.
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(CHECK_ROOT)/tools/checks.mk \
	CHECK_TILE_STAGE=$(CHECK_TILE_STAGE) CHECK_TOP_STAGE=$(CHECK_TOP_STAGE)

# fault input and results folder
CHECK_FAULT ?=
CHECK_FAULT_PATH = $(if $(CHECK_FAULT),$(CHECK_ROOT)/$(CHECK_FAULT))
CHECK_RUN ?= own
CHECK_OUT := $(CHECKS)/$(CHECK_RUN)

.PHONY: own-checks own-checks-bad check-flat-timing check-fill-timing check-clock-tree check-utilization check-power \
	check-x check-scan

# Netlists are written from each level's DEF because the flow's final
# netlist leaves out the antenna diodes its parasitics name.
$(CHECKS)/netlists/pea_tile_$(CHECK_TILE_STAGE).v: $(CHECK_TILE_DEF)
	@mkdir -p $(@D)
	PEA_LEFS="$(CHECK_TILE_LEFS)" PEA_DEF=$< PEA_NETLIST=$@ $(CHECK_ODB) $(CHECK_ROOT)/scripts/write_netlist.tcl \
		> $@.log 2>&1 || (tail -20 $@.log; false)

$(CHECKS)/netlists/pea_top_$(CHECK_TOP_STAGE).v: $(CHECK_TOP_DEF)
	@mkdir -p $(@D)
	PEA_LEFS="$(CHECK_TOP_LEFS)" PEA_DEF=$< PEA_NETLIST=$@ $(CHECK_ODB) $(CHECK_ROOT)/scripts/write_netlist.tcl \
		> $@.log 2>&1 || (tail -20 $@.log; false)

# Parasitics are extracted as sign-off extracts them, with OpenROAD's
# OpenRCX on a DEF of the routed layout. The router's own extraction, in
# the flow's final report, reads the tile's nets 7 to 8% heavier with the
# same rules, and made flat timing 0.1 ns more pessimistic than sign-off.
$(CHECKS)/parasitics/nominal/pea_tile.spef: $(CHECK_TILE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	PEA_ODB=$< PEA_SPEF=$@ PEA_FLOW=$(CHECK_ROOT)/flow PLATFORM_DIR=$(CHECK_PLATFORM) \
		$(CHECK_STA) $(CHECK_ROOT)/flow/handoff_extraction.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

$(CHECKS)/parasitics/nominal/pea_top.spef: $(CHECK_TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	PEA_ODB=$< PEA_SPEF=$@ PEA_FLOW=$(CHECK_ROOT)/flow PLATFORM_DIR=$(CHECK_PLATFORM) \
		$(CHECK_STA) $(CHECK_ROOT)/flow/handoff_extraction.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

# The kit has one set of extraction rules, so the slow and fast corners take
# its capacitance 12% up and down, as sign-off does.
CHECK_RC_slow := 1.12
CHECK_RC_fast := 0.88
CHECK_RC_typ := 1.0

$(CHECKS)/parasitics/pea_tile_%.spef: $(CHECKS)/parasitics/nominal/pea_tile.spef
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/spef_corner.py --scale $(CHECK_RC_$*) $< $@

$(CHECKS)/parasitics/pea_top_%.spef: $(CHECKS)/parasitics/nominal/pea_top.spef
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/spef_corner.py --scale $(CHECK_RC_$*) $< $@

# $(call check_env,MODE,CORNER): the flat design's settings for a session
check_env = PEA_ROOT=$(CHECK_ROOT) PEA_MODE=$(1) PEA_CORNER=$(2) PEA_LIBS="$(CHECK_LIBS_$(2))" \
	PEA_TOP_NETLIST=$(CHECK_TOP_NETLIST) PEA_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	PEA_TOP_SPEF=$(call check_spef,top,$(2)) PEA_TILE_SPEF=$(call check_spef,tile,$(2)) \
	PEA_CLOCK_TREE=$(CHECK_CLOCK_TREE) PEA_FAULT=$(CHECK_FAULT_PATH)

# $(call check_verdict,LOG): the log's verdict lines, or a failure if it has none
check_verdict = grep -E '^(PASS|FAIL|INFO|pass|info|note) ' $(1) || { echo "FAIL  no verdict in $(1)"; false; }

# $(call check_spare_flops,DEF): the spare flops that a level's DEF places,
# which every check that counts flops must find in its netlist
check_spare_flops = grep -cE '^ *- spare_[^ ]+ sg13g2_s?df[a-z]+_[0-9]+ ' $(1) || test $$? -eq 1
CHECK_TILE_SPARE_FLOPS = $$($(call check_spare_flops,$(CHECK_TILE_DEF)))
CHECK_TOP_SPARE_FLOPS = $$($(call check_spare_flops,$(CHECK_TOP_DEF)))
CHECK_SPARE_FLOPS = pea_tile $(CHECK_TILE_SPARE_FLOPS) pea_top $(CHECK_TOP_SPARE_FLOPS)

# A check judged on parasitics and the clock tree needs the routed layout.
# On the placed one it shows its figures and fails.
check_routed = { test $(CHECK_TILE_DEF) -nt $(CHECK_TOP_DEF) && echo "note  the tile was laid out after the top" || true; }; \
	test "$(CHECK_STAGE)" = routed || { echo "FAIL  $(1) needs both levels routed (tile $(CHECK_TILE_STAGE), top $(CHECK_TOP_STAGE))"; false; }

# flat timing, both modes at both corners
CHECK_TIMING_INPUTS = $(CHECK_NETLISTS) $(foreach corner,slow fast,$(call check_spef,tile,$(corner)) $(call check_spef,top,$(corner)))

check-flat-timing:
	@$(CHECK_MAKE) $(CHECK_TIMING_INPUTS)
	@mkdir -p $(CHECK_OUT)/flat_timing
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
		$(call check_env,$(mode),$(corner)) $(CHECK_STA) $(CHECK_ROOT)/scripts/flat_timing.tcl \
			> $(CHECK_OUT)/flat_timing/$(mode)_$(corner).log 2>&1 || failed=1; \
		$(call check_verdict,$(CHECK_OUT)/flat_timing/$(mode)_$(corner).log) || failed=1;)) \
	$(call check_routed,flat timing) || failed=1; \
	test $$failed -eq 0 && echo "PASS  flat timing" || { echo "FAIL  flat timing (logs in $(CHECK_OUT)/flat_timing)"; false; }

# flat timing with the chip's metal fill
# Each routed level gets the platform's density fill, drawn as grounded
# wires so that the extraction counts it, which bounds floating fill from
# above. Both modes must keep non-negative slack with it, and the ten worst
# setup paths are shown before and after, endpoint by endpoint.
CHECK_FILL := $(CHECKS)/fill
CHECK_FILL_SCRIPT := $(CHECK_ROOT)/scripts/fill_parasitics.tcl

$(CHECK_FILL)/pea_tile.spef: $(CHECK_TILE_DEF) $(CHECK_FILL_SCRIPT)
	@mkdir -p $(@D)
	PEA_LEFS="$(CHECK_TILE_LEFS)" PEA_DEF=$< PEA_SPEF=$@ PEA_FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
		PEA_DENSITY_TABLE=$(@D)/pea_tile.density $(CHECK_ODB) $(CHECK_FILL_SCRIPT) > $@.log 2>&1 || (tail -20 $@.log; false)

$(CHECK_FILL)/pea_top.spef: $(CHECK_TOP_DEF) $(CHECK_FILL)/pea_tile.spef $(CHECK_FILL_SCRIPT)
	PEA_LEFS="$(CHECK_TOP_LEFS)" PEA_DEF=$< PEA_SPEF=$@ PEA_BLOCK_DENSITY=pea_tile=$(@D)/pea_tile.density \
		PEA_DENSITY_TABLE=$(@D)/pea_top.density $(CHECK_ODB) $(CHECK_FILL_SCRIPT) > $@.log 2>&1 || (tail -20 $@.log; false)

$(CHECK_FILL)/pea_%_slow.spef: $(CHECK_FILL)/pea_%.spef
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/spef_corner.py --scale $(CHECK_RC_slow) $< $@

$(CHECK_FILL)/pea_%_fast.spef: $(CHECK_FILL)/pea_%.spef
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/spef_corner.py --scale $(CHECK_RC_fast) $< $@

CHECK_FILL_SPEFS = $(foreach level,tile top,$(foreach corner,slow fast,$(CHECK_FILL)/pea_$(level)_$(corner).spef))

# $(call fill_paths,MODE,CORNER,RUN,TILE SPEF,TOP SPEF,ENDPOINTS): ten worst paths of one run
fill_paths = printf 'source %s\nsource %s\n' $(CHECK_ROOT)/scripts/flat_design.tcl $(CHECK_ROOT)/scripts/worst_paths.tcl \
		> $(CHECK_OUT)/fill/worst.tcl; \
	$(call check_env,$(1),$(2)) PEA_TILE_SPEF=$(4) PEA_TOP_SPEF=$(5) PEA_WORST_ENDPOINTS=$(6) \
		$(CHECK_STA) $(CHECK_OUT)/fill/worst.tcl > $(CHECK_OUT)/fill/$(3).paths 2>&1 || failed=1; \
	awk '$$1 == "path" { print $$14 }' $(CHECK_OUT)/fill/$(3).paths > $(CHECK_OUT)/fill/$(3).endpoints;

check-fill-timing:
	@$(CHECK_MAKE) $(CHECK_TIMING_INPUTS) $(CHECK_FILL_SPEFS)
	@mkdir -p $(CHECK_OUT)/fill
	@failed=0; \
	$(foreach run,func-slow shift-slow func-fast, \
		$(call check_env,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run)))) \
			PEA_TILE_SPEF=$(CHECK_FILL)/pea_tile_$(word 2,$(subst -, ,$(run))).spef \
			PEA_TOP_SPEF=$(CHECK_FILL)/pea_top_$(word 2,$(subst -, ,$(run))).spef \
			$(CHECK_STA) $(CHECK_ROOT)/scripts/flat_timing.tcl > $(CHECK_OUT)/fill/$(run).log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/fill/$(run).log | sed 's/flat timing/flat timing with fill/' || failed=1;) \
	$(foreach run,func-slow shift-slow, \
		$(call fill_paths,$(word 1,$(subst -, ,$(run))),slow,$(run)_before,$(call check_spef,tile,slow),$(call check_spef,top,slow),) \
		$(call fill_paths,$(word 1,$(subst -, ,$(run))),slow,$(run)_after,$(CHECK_FILL)/pea_tile_slow.spef,$(CHECK_FILL)/pea_top_slow.spef,$(CHECK_OUT)/fill/$(run)_before.endpoints) \
		$(call fill_paths,$(word 1,$(subst -, ,$(run))),slow,$(run)_before,$(call check_spef,tile,slow),$(call check_spef,top,slow),$(CHECK_OUT)/fill/$(run)_after.endpoints) \
		$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/compare_paths.py "$(run), without and with fill" \
			$(CHECK_OUT)/fill/$(run)_before.paths $(CHECK_OUT)/fill/$(run)_after.paths || failed=1;) \
	grep -h '^density' $(CHECK_FILL)/pea_top.spef.log || failed=1; \
	$(call check_routed,fill timing) || failed=1; \
	test $$failed -eq 0 && echo "PASS  flat timing with fill" || { echo "FAIL  flat timing with fill (logs in $(CHECK_OUT)/fill)"; false; }

# clock insertion and skew, judged slow, shown fast
CHECK_INSERTION_NS := 5.1
CHECK_SKEW_NS := 0.7

check-clock-tree:
	@$(CHECK_MAKE) $(CHECK_TIMING_INPUTS)
	@mkdir -p $(CHECK_OUT)/clock_tree
	@failed=0; \
	$(foreach corner,slow fast, \
		PEA_JUDGED=$(if $(filter slow,$(corner)),1,0) PEA_INSERTION_LIMIT=$(CHECK_INSERTION_NS) \
		PEA_SKEW_LIMIT=$(CHECK_SKEW_NS) PEA_SPARE_FLOPS="$(CHECK_SPARE_FLOPS)" $(call check_env,func,$(corner)) $(CHECK_STA) \
			$(CHECK_ROOT)/scripts/clock_tree.tcl > $(CHECK_OUT)/clock_tree/$(corner).log 2>&1 || failed=1; \
		$(call check_verdict,$(CHECK_OUT)/clock_tree/$(corner).log) || failed=1;) \
	$(call check_routed,the clock tree check) || failed=1; \
	test $$failed -eq 0 && echo "PASS  clock tree" || { echo "FAIL  clock tree (logs in $(CHECK_OUT)/clock_tree)"; false; }

# tile utilization at floorplan and now, channels between the tiles
CHECK_UTILIZATION := 0.68
CHECK_FLOORPLAN_UTILIZATION := $(shell sed -n 's/^export PEA_UTILIZATION *= *//p' $(CHECK_ROOT)/flow/tile/config.mk)
CHECK_CHANNEL_UM := 20
CHECK_TILE_FLOORPLAN_DEF := $(CHECK_ROOT)/build/tile/def/2_floorplan.def

check-utilization:
	@$(CHECK_MAKE) $(CHECK_TILE_FLOORPLAN_DEF) $(CHECK_TILE_DEF) $(CHECK_TOP_DEF)
	@mkdir -p $(CHECK_OUT)/utilization
	@failed=0; \
	PEA_ROLE=floorplan PEA_DEF=$(CHECK_TILE_FLOORPLAN_DEF) PEA_LEFS="$(CHECK_TILE_LEFS)" \
		PEA_UTILIZATION=$(CHECK_FLOORPLAN_UTILIZATION) $(CHECK_ODB) $(CHECK_ROOT)/scripts/floorplan_figures.tcl \
		> $(CHECK_OUT)/utilization/tile_floorplan.log 2>&1 || failed=1; \
	$(call check_verdict,$(CHECK_OUT)/utilization/tile_floorplan.log) || failed=1; \
	PEA_ROLE=final PEA_DEF=$(CHECK_TILE_DEF) PEA_LEFS="$(CHECK_TILE_LEFS)" PEA_UTILIZATION=$(CHECK_UTILIZATION) \
		PEA_FAULT=$(CHECK_FAULT_PATH) $(CHECK_ODB) $(CHECK_ROOT)/scripts/floorplan_figures.tcl > $(CHECK_OUT)/utilization/tile.log 2>&1 || failed=1; \
	$(call check_verdict,$(CHECK_OUT)/utilization/tile.log) || failed=1; \
	PEA_ROLE=top PEA_DEF=$(CHECK_TOP_DEF) PEA_LEFS="$(CHECK_TOP_LEFS)" PEA_CHANNEL_LIMIT=$(CHECK_CHANNEL_UM) \
		PEA_FAULT=$(CHECK_FAULT_PATH) $(CHECK_ODB) $(CHECK_ROOT)/scripts/floorplan_figures.tcl \
		> $(CHECK_OUT)/utilization/top.log 2>&1 || failed=1; \
	$(call check_verdict,$(CHECK_OUT)/utilization/top.log) || failed=1; \
	test $$failed -eq 0 && echo "PASS  utilization and channels" \
		|| { echo "FAIL  utilization and channels (logs in $(CHECK_OUT)/utilization)"; false; }

# zero-delay cell models for gate-level runs
CHECK_CELL_LIBERTY := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_ALL_LIBERTY := $(CHECK_LIBS_typ)

$(CHECKS)/$(CHECK_LAYOUT)/cells.v: $(CHECK_NETLISTS) $(CHECK_ROOT)/scripts/cell_models.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/cell_models.py --liberty $(CHECK_CELL_LIBERTY) \
		$(foreach sram,$(CHECK_SRAMS),--skip $(sram)) --output $@ $(CHECK_NETLISTS)

# simulator netlists with unique names
CHECK_TILE_SIM := $(CHECKS)/$(CHECK_LAYOUT)/pea_tile_sim.v
CHECK_TOP_SIM := $(CHECKS)/$(CHECK_LAYOUT)/pea_top_sim.v

$(CHECK_TILE_SIM): $(CHECK_TILE_NETLIST) $(CHECK_ROOT)/scripts/sim_netlist.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/sim_netlist.py $< $@

$(CHECK_TOP_SIM): $(CHECK_TOP_NETLIST) $(CHECK_ROOT)/scripts/sim_netlist.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/sim_netlist.py $< $@

CHECK_GATE_SOURCES = $(CHECKS)/$(CHECK_LAYOUT)/cells.v $(CHECK_SRAM_MODELS) $(CHECK_TILE_SIM) $(CHECK_TOP_SIM)

# power by load and gated flop share
CHECK_POWER_RUNS ?= idle=test=idle half=test=half full=test=workload
CHECK_BENCH_PERIOD_NS := 6.51
CHECK_IDLE_PCT := 15
CHECK_HALF_PCT := 70
CHECK_GATED_PCT := 90
CHECK_GATING_FAULT ?=
CHECK_GATING_EDIT = $(if $(CHECK_GATING_FAULT),sed -f $(CHECK_ROOT)/$(CHECK_GATING_FAULT),cat)
CHECK_POWER_SIM := $(CHECKS)/$(CHECK_LAYOUT)/power_sim/pea_power_dump

# testbench files, and defines of the reset run, as an ECO's copy may set them
CHECK_TB_FILES ?= $(CHECK_ROOT)/tb/pea_tb_ring_stage.sv $(CHECK_ROOT)/tb/pea_tb.sv
CHECK_X_DEFINES ?=

$(CHECK_POWER_SIM): $(CHECK_GATE_SOURCES) $(CHECK_TB_FILES) $(CHECK_ROOT)/scripts/power_dump.sv
	@mkdir -p $(@D)
	@echo "building the bench on the netlists ($(CHECK_LAYOUT)) with activity dumps (several minutes)"
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module pea_power_dump -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
		-Mdir $(@D) -o $(@F) $(CHECK_GATE_SOURCES) $(CHECK_TB_FILES) $(CHECK_ROOT)/scripts/power_dump.sv \
		> $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

# $(call check_decaps,DEF): decap cells by master, as "master count" pairs
check_decaps = grep -oE '^ *- [^ ]+ sg13g2_decap_[0-9]+ ' $(1) | awk '{count[$$3]++} END {for (name in count) printf "%s %d ", name, count[name]}'

check-power:
	@$(CHECK_MAKE) $(CHECK_NETLISTS) $(call check_spef,tile,typ) $(call check_spef,top,typ) $(CHECK_POWER_SIM)
	@mkdir -p $(CHECK_OUT)/power
	@failed=0; \
	cd $(CHECK_ROOT) && $(call check_env,func,typ) \
		PEA_DECAPS="pea_tile $$($(call check_decaps,$(CHECK_TILE_DEF))) pea_top $$($(call check_decaps,$(CHECK_TOP_DEF)))" \
		PEA_SPARE_FLOPS="$(CHECK_SPARE_FLOPS)" \
		$(CHECK_PYTHON) scripts/power_check.py \
		--simulation $(CHECK_POWER_SIM) --sta "$(CHECK_STA) $(CHECK_ROOT)/scripts/power.tcl" \
		--scope pea_power_dump/bench/dut --period-ns $(CHECK_BENCH_PERIOD_NS) --folder $(CHECK_OUT)/power \
		$(foreach run,$(CHECK_POWER_RUNS),--run $(run)) --idle-limit $(CHECK_IDLE_PCT) \
		--half-limit $(CHECK_HALF_PCT) || failed=1; \
	$(CHECK_GATING_EDIT) $(CHECK_TILE_NETLIST) > $(CHECK_OUT)/power/pea_tile_gating.v; \
	$(CHECK_GATING_EDIT) $(CHECK_TOP_NETLIST) > $(CHECK_OUT)/power/pea_top_gating.v; \
	$(CHECK_PYTHON) scripts/clock_gating.py $(foreach lib,$(CHECK_ALL_LIBERTY),--liberty $(lib)) \
		--level pea_tile --level pea_top --minimum $(CHECK_GATED_PCT) \
		--spare-flops pea_tile="$(CHECK_TILE_SPARE_FLOPS)" --spare-flops pea_top="$(CHECK_TOP_SPARE_FLOPS)" \
		$(CHECK_OUT)/power/pea_tile_gating.v $(CHECK_OUT)/power/pea_top_gating.v || failed=1; \
	echo "note  netlists: $(CHECK_LAYOUT)$(if $(call check_spef,top,typ),, without parasitics)"; \
	test $$failed -eq 0 && echo "PASS  power" || { echo "FAIL  power (logs in $(CHECK_OUT)/power)"; false; }

# four-state reset run, on the RTL and on the netlists
CHECK_RTL := $(CHECK_ROOT)/rtl/pea_pkg.sv $(filter-out %/pea_pkg.sv,$(sort $(wildcard $(CHECK_ROOT)/rtl/*.sv)))

# $(call check_poppy,NAME,SOURCES,TOP,OPTIONS,FAULT): a four-state run and its verdict
check_poppy = printf '%s\n' +define+FUNCTIONAL $(2) $(5) > $(CHECK_OUT)/$(1).f; \
	$(CHECK_POPPY) -f $(CHECK_OUT)/$(1).f $(4) --top $(3) $(if $(5),--top pea_check_fault) --seed 1 \
		> $(CHECK_OUT)/$(1).log 2>&1 || failed=1; \
	grep -E '^(pass|FAIL|X |SCAN |ERROR)' $(CHECK_OUT)/$(1).log | sed 's/^/  /' || true; \
	grep -qE '^(X|SCAN) PASS' $(CHECK_OUT)/$(1).log || failed=1;

check-x:
	@$(CHECK_MAKE) $(CHECK_GATE_SOURCES)
	@mkdir -p $(CHECK_OUT)/x
	@failed=0; \
	echo "RTL"; \
	$(call check_poppy,x/rtl,$(CHECK_X_DEFINES) $(CHECK_RTL) $(CHECK_SRAM_MODELS) $(CHECK_ROOT)/tb/cells/sg13g2_slgcp_1.sv \
		$(CHECK_ROOT)/scripts/reset_x_tb.sv,pea_reset_x_tb,,$(CHECK_FAULT_PATH)) \
	echo "netlists ($(CHECK_LAYOUT))"; \
	$(call check_poppy,x/netlist,$(CHECK_X_DEFINES) $(CHECK_GATE_SOURCES) $(CHECK_ROOT)/scripts/reset_x_tb.sv,pea_reset_x_tb,,$(CHECK_FAULT_PATH)) \
	test $$failed -eq 0 && echo "PASS  four-state reset" || { echo "FAIL  four-state reset (logs in $(CHECK_OUT)/x)"; false; }

# scan shift through every chain
# A fault applies to the top's run, which holds the tiles. A netlist edit
# applies to the chain walk alone.
CHECK_SCAN_FAULT ?=
CHECK_SCAN_EDIT = $(if $(CHECK_SCAN_FAULT),sed -f $(CHECK_ROOT)/$(CHECK_SCAN_FAULT),cat)

check-scan:
	@$(CHECK_MAKE) $(CHECK_GATE_SOURCES)
	@mkdir -p $(CHECK_OUT)/scan
	@failed=0; \
	$(CHECK_SCAN_EDIT) $(CHECK_TILE_NETLIST) > $(CHECK_OUT)/scan/pea_tile_chains.v || failed=1; \
	$(CHECK_SCAN_EDIT) $(CHECK_TOP_NETLIST) > $(CHECK_OUT)/scan/pea_top_chains.v || failed=1; \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/scan_chains.py $(foreach lib,$(CHECK_ALL_LIBERTY),--liberty $(lib)) \
		--top pea_tile --spare-flops "$(CHECK_TILE_SPARE_FLOPS)" --plusargs $(CHECK_OUT)/scan/tile_chains.f \
		$(CHECK_OUT)/scan/pea_tile_chains.v || failed=1; \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/scan_chains.py $(foreach lib,$(CHECK_ALL_LIBERTY),--liberty $(lib)) \
		--top pea_top --spare-flops "$(CHECK_TOP_SPARE_FLOPS)" --plusargs $(CHECK_OUT)/scan/top_chains.f \
		$(CHECK_OUT)/scan/pea_tile_chains.v $(CHECK_OUT)/scan/pea_top_chains.v || failed=1; \
	echo "tile ($(CHECK_TILE_STAGE))"; \
	$(call check_poppy,scan/tile,$(CHECKS)/$(CHECK_LAYOUT)/cells.v $(CHECK_TILE_SIM) \
		$(CHECK_ROOT)/scripts/scan_shift.sv $(CHECK_ROOT)/scripts/scan_tile_tb.sv,pea_scan_tile_tb,-f $(CHECK_OUT)/scan/tile_chains.f) \
	echo "top ($(CHECK_LAYOUT))"; \
	$(call check_poppy,scan/top,$(CHECK_GATE_SOURCES) \
		$(CHECK_ROOT)/scripts/scan_shift.sv $(CHECK_ROOT)/scripts/scan_top_tb.sv,pea_scan_top_tb,-f $(CHECK_OUT)/scan/top_chains.f,$(CHECK_FAULT_PATH)) \
	test $$failed -eq 0 && echo "PASS  scan shift" || { echo "FAIL  scan shift (logs in $(CHECK_OUT)/scan)"; false; }

# hand-off views against their sources
# The LEF is checked against the GDS, each netlist against the proven one,
# each SPEF against sign-off's extraction, each Liberty file against flat
# timing at its corner and each SDC against our constraints.
# The SPEF check needs sign-off runs of both levels made from this layout.
CHECK_HANDOFF := $(CHECK_ROOT)/build/handoff
CHECK_HANDOFF_WORK := $(CHECK_ROOT)/build/top/handoff_work
CHECK_HANDOFF_TABLES := $(CHECKS)/handoff_tables
CHECK_SIGNOFF_OUT ?= $(CHECK_ROOT)/build/signoff
CHECK_SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
CHECK_SIGNOFF_SPEF_typ := typ_1p20V_25C.spef
CHECK_SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef
CHECK_LAYER_MAP := $(CHECK_PLATFORM)/sg13g2.map
# a Python that has the klayout module
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# A port's slack from a view may differ from the layout's by 25 ps, a
# quarter of the smallest hold margin the flow keeps. The SDC of a mode must
# match our constraints to half a picosecond (the tables' resolution), and
# net capacitance may differ from sign-off's by rounding only.
CHECK_LIBERTY_NS := 0.025
# The resets' delay is bounded from the port without the clock's latency,
# which a view's setup arc (counted from its clock pin) cannot express.
CHECK_HANDOFF_UNMODELLED := rst_n rst_ring_n
CHECK_HANDOFF_UNMODELLED_REASON := its bound ignores clock latency, which the view cannot hold
CHECK_SDC_NS := 0.0005
CHECK_SPEF_FF := 0.01
CHECK_SPEF_PCT := 0.1
# bad inputs, a sed script or another corner's Liberty
CHECK_HANDOFF_LEF_EDIT ?=
CHECK_HANDOFF_NETLIST_EDIT ?=
CHECK_HANDOFF_SPEF_EDIT ?=
CHECK_HANDOFF_SDC_EDIT ?=
CHECK_HANDOFF_VIEW_slow ?= slow
CHECK_HANDOFF_VIEW_typ ?= typ
CHECK_HANDOFF_VIEW_fast ?= fast

# $(call handoff_file,FILE,EDIT): the file, or an edited copy of it in the
# check's folder
handoff_file = $(if $(2),$(CHECK_OUT)/handoff/edited_$(notdir $(1)),$(1))
handoff_edit = $(if $(2),sed -f $(CHECK_ROOT)/$(2) $(1) > $(CHECK_OUT)/handoff/edited_$(notdir $(1)) || failed=1;)

# The SDC of each mode names a top register as its budget reference, found
# with the tiles as Liberty views as sign-off times the top, so the SDC
# check times the top that way too.
CHECK_TILE_VIEW_slow = $(CHECK_HANDOFF_TILE_VIEWS)/pea_tile_slow.lib

# $(call handoff_env,CORNER): the layout side of a port timing session
handoff_env = PEA_ROOT=$(CHECK_ROOT) PEA_LEVEL=top PEA_CORNER=$(1) PEA_LIBS="$(CHECK_LIBS_$(1))" \
	PEA_TOP_NETLIST=$(CHECK_HANDOFF)/pea_top.v PEA_TILE_NETLIST=$(CHECK_HANDOFF)/pea_tile.v \
	PEA_TOP_SPEF=$(CHECK_HANDOFF)/pea_top_$(1).spef PEA_TILE_SPEF=$(CHECK_HANDOFF)/pea_tile_$(1).spef

$(CHECK_HANDOFF_TABLES)/layout_views_%.txt: $(CHECK_HANDOFF)/pea_top.v $(CHECK_HANDOFF_WORK)/pea_top_func.sdc $(CHECK_ROOT)/scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call handoff_env,$*) PEA_SIDE=layout PEA_MODE=func PEA_SDC_FILE=$(CHECK_HANDOFF_WORK)/pea_top_func.sdc \
		PEA_SDC_PORTS=1 PEA_TABLE=$@.new $(CHECK_STA) $(CHECK_ROOT)/scripts/port_timing.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; false; }
	mv $@.new $@

$(CHECK_HANDOFF_TABLES)/layout_flow_%.txt: $(CHECK_HANDOFF)/pea_top.v $(CHECK_ROOT)/scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call handoff_env,slow) PEA_TILE_LIB=$(CHECK_TILE_VIEW_slow) PEA_SIDE=layout PEA_MODE=$* PEA_TABLE=$@.new \
		$(CHECK_STA) $(CHECK_ROOT)/scripts/port_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; false; }
	mv $@.new $@

CHECK_HANDOFF_LAYOUT_TABLES := $(foreach corner,slow typ fast,$(CHECK_HANDOFF_TABLES)/layout_views_$(corner).txt) \
	$(foreach mode,func shift,$(CHECK_HANDOFF_TABLES)/layout_flow_$(mode).txt)

.PHONY: check-handoff check-handoff-files check-handoff-timing check-handoff-bad

# From release 2.1 the hand-off is the top and tile with spares.
CHECK_HANDOFF_TOP_RESULTS ?= $(CHECK_ROOT)/build/top_spares/orfs/results/ihp-sg13g2/pea_top/base
CHECK_HANDOFF_TOP_GDS ?= build/top_spares/final.gds
CHECK_HANDOFF_TOP_SIGNOFF ?= pea_top_spares
CHECK_HANDOFF_TILE_RESULTS ?= $(CHECK_ROOT)/build/tile_spares/orfs/results/ihp-sg13g2/pea_tile/base
CHECK_HANDOFF_TILE_VIEWS ?= $(CHECK_ROOT)/build/tile_spares/views
CHECK_HANDOFF_TILE_SIGNOFF ?= pea_tile_spares

check-handoff-files:
	@mkdir -p $(CHECK_OUT)/handoff
	@failed=0; \
	$(call handoff_edit,$(CHECK_HANDOFF)/pea_top.lef,$(CHECK_HANDOFF_LEF_EDIT)) \
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_ROOT)/scripts/lef_gds.py $(call handoff_file,$(CHECK_HANDOFF)/pea_top.lef,$(CHECK_HANDOFF_LEF_EDIT)) \
		$(CHECK_HANDOFF)/pea_top.gds $(CHECK_LAYER_MAP) pea_top || failed=1; \
	$(call handoff_edit,$(CHECK_HANDOFF)/pea_top.v,$(CHECK_HANDOFF_NETLIST_EDIT)) \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/netlist_match.py \
		$(call handoff_file,$(CHECK_HANDOFF)/pea_top.v,$(CHECK_HANDOFF_NETLIST_EDIT)) \
		$(CHECK_HANDOFF_TOP_RESULTS)/6_final.v pea_top || failed=1; \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/netlist_match.py $(CHECK_HANDOFF)/pea_tile.v \
		$(CHECK_HANDOFF_TILE_RESULTS)/6_final.v pea_tile || failed=1; \
	$(call handoff_edit,$(CHECK_HANDOFF)/pea_top_slow.spef,$(CHECK_HANDOFF_SPEF_EDIT)) \
	$(foreach level,top tile,$(foreach corner,slow typ fast, \
		$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/spef_match.py \
			$(if $(filter top-slow,$(level)-$(corner)),$(call handoff_file,$(CHECK_HANDOFF)/pea_top_slow.spef,$(CHECK_HANDOFF_SPEF_EDIT)),$(CHECK_HANDOFF)/pea_$(level)_$(corner).spef) \
			$(CHECK_SIGNOFF_OUT)/$(if $(filter top,$(level)),$(CHECK_HANDOFF_TOP_SIGNOFF),$(CHECK_HANDOFF_TILE_SIGNOFF))/parasitics/$(CHECK_SIGNOFF_SPEF_$(corner)) \
			$(CHECK_SPEF_FF) $(CHECK_SPEF_PCT) "parasitics pea_$(level) $(corner)" || failed=1;)) \
	cmp -s $(CHECK_HANDOFF)/pea_top.gds $(CHECK_ROOT)/$(CHECK_HANDOFF_TOP_GDS) \
		&& echo "PASS  GDS: the file that sign-off read ($(CHECK_HANDOFF_TOP_GDS))" \
		|| { echo "FAIL  GDS: not the file that sign-off read ($(CHECK_HANDOFF_TOP_GDS))"; failed=1; }; \
	test $$failed -eq 0 && echo "PASS  hand-off files" || { echo "FAIL  hand-off files"; false; }

check-handoff-timing:
	@$(CHECK_MAKE) -j 4 $(CHECK_HANDOFF_LAYOUT_TABLES)
	@mkdir -p $(CHECK_OUT)/handoff
	@failed=0; \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/model_wrapper.py $(CHECK_HANDOFF)/pea_top.v pea_top \
		$(CHECK_OUT)/handoff/pea_top_model.v || failed=1; \
	$(foreach corner,slow typ fast, \
		PEA_ROOT=$(CHECK_ROOT) PEA_LEVEL=top PEA_SIDE=model PEA_MODE=func PEA_CORNER=$(corner) \
			PEA_MODEL_LIB=$(CHECK_HANDOFF)/pea_top_$(CHECK_HANDOFF_VIEW_$(corner)).lib \
			PEA_MODEL_WRAPPER=$(CHECK_OUT)/handoff/pea_top_model.v PEA_SDC_FILE=$(CHECK_HANDOFF_WORK)/pea_top_func.sdc \
			PEA_SDC_PORTS=1 PEA_TABLE=$(CHECK_OUT)/handoff/model_$(corner).txt \
			$(CHECK_STA) $(CHECK_ROOT)/scripts/port_timing.tcl > $(CHECK_OUT)/handoff/model_$(corner).log 2>&1 || failed=1; \
		$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/compare_ports.py $(CHECK_HANDOFF_TABLES)/layout_views_$(corner).txt \
			$(CHECK_OUT)/handoff/model_$(corner).txt $(CHECK_LIBERTY_NS) \
			"Liberty pea_top_$(corner).lib against flat timing at the $(corner) corner" \
			$(CHECK_HANDOFF_UNMODELLED) "$(CHECK_HANDOFF_UNMODELLED_REASON)" || failed=1;) \
	$(foreach mode,func shift, \
		$(call handoff_edit,$(CHECK_HANDOFF)/pea_top_$(mode).sdc,$(CHECK_HANDOFF_SDC_EDIT)) \
		$(call handoff_env,slow) PEA_TILE_LIB=$(CHECK_TILE_VIEW_slow) PEA_SIDE=layout PEA_MODE=$(mode) \
			PEA_SDC_FILE=$(call handoff_file,$(CHECK_HANDOFF)/pea_top_$(mode).sdc,$(CHECK_HANDOFF_SDC_EDIT)) \
			PEA_TABLE=$(CHECK_OUT)/handoff/sdc_$(mode).txt $(CHECK_STA) $(CHECK_ROOT)/scripts/port_timing.tcl \
			> $(CHECK_OUT)/handoff/sdc_$(mode).log 2>&1 || failed=1; \
		$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/compare_ports.py $(CHECK_HANDOFF_TABLES)/layout_flow_$(mode).txt \
			$(CHECK_OUT)/handoff/sdc_$(mode).txt $(CHECK_SDC_NS) \
			"SDC pea_top_$(mode).sdc against the project's constraints" || failed=1;) \
	test $$failed -eq 0 && echo "PASS  hand-off timing views" || { echo "FAIL  hand-off timing views (logs in $(CHECK_OUT)/handoff)"; false; }

check-handoff:
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-files || failed=1; \
	$(MAKE) --no-print-directory check-handoff-timing || failed=1; \
	$(MAKE) --no-print-directory check-handoff-spares || failed=1; \
	test $$failed -eq 0

# each part of the hand-off check on its bad input
check-handoff-bad:
	@mkdir -p $(CHECKS)/bad
	@caught=0; missed=""; \
	$(call check_bad,handoff_lef,check-handoff-files,CHECK_HANDOFF_LEF_EDIT=tests/cases/checks/lef_pin_moved.sed,\
		^FAIL +pins: [0-9]+ LEF pin shapes not in the GDS ...clk) \
	$(call check_bad,handoff_obstructions,check-handoff-files,CHECK_HANDOFF_LEF_EDIT=tests/cases/checks/lef_obstructions_removed.sed,\
		^FAIL +obstructions: metal outside) \
	$(call check_bad,handoff_netlist,check-handoff-files,CHECK_HANDOFF_NETLIST_EDIT=tests/cases/checks/netlist_cell_swapped.sed,\
		^FAIL +netlist pea_top: 1 differences) \
	$(call check_bad,handoff_spef,check-handoff-files,CHECK_HANDOFF_SPEF_EDIT=tests/cases/checks/spef_unscaled.sed,\
		^FAIL +parasitics pea_top slow:) \
	$(call check_bad,handoff_liberty,check-handoff-timing,CHECK_HANDOFF_VIEW_fast=slow,\
		^FAIL +Liberty pea_top_fast.lib) \
	$(call check_bad,handoff_sdc,check-handoff-timing,CHECK_HANDOFF_SDC_EDIT=tests/cases/checks/sdc_budget_changed.sed,\
		^FAIL +SDC pea_top_func.sdc) \
	test -z "$$missed" || echo "faults not caught:$$missed"; \
	echo "$$caught passed, $$(echo $$missed | wc -w) failed"; \
	test -z "$$missed"

OWN_CHECKS := check-flat-timing check-fill-timing check-clock-tree check-utilization check-power check-x check-scan

own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	test -z "$$failures" || echo "failed checks:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check must fail on its bad input from tests/cases/checks, and for
# the reason that the input was made for.
ifdef CHECK_POWER_RUNS_FILE
CHECK_POWER_RUNS := $(shell cat $(CHECK_ROOT)/$(CHECK_POWER_RUNS_FILE))
endif

# $(call check_bad,NAME,TARGET,SETTING,EXPECTED LINE)
check_bad = echo "=== $(2) with $(3)"; \
	if $(MAKE) --no-print-directory $(2) $(3) CHECK_RUN=bad > $(CHECKS)/bad/$(1).log 2>&1; then \
		echo "MISSED  $(2) passed"; missed="$$missed $(1)"; \
	elif grep -E '$(strip $(4))' $(CHECKS)/bad/$(1).log; then \
		echo "caught  $(2) failed as expected"; caught=$$((caught + 1)); \
	else \
		grep -E '^ *FAIL' $(CHECKS)/bad/$(1).log | head -5; \
		echo "MISSED  $(2) failed for another reason"; missed="$$missed $(1)"; \
	fi;

own-checks-bad:
	@mkdir -p $(CHECKS)/bad
	@caught=0; missed=""; \
	$(call check_bad,flat_timing,check-flat-timing,CHECK_FAULT=tests/cases/checks/late_tile_clock.tcl,\
		^FAIL +flat timing \(func. slow corner. extracted parasitics. propagated clocks\): setup -) \
	$(call check_bad,fill_timing,check-fill-timing,CHECK_FAULT=tests/cases/checks/late_tile_clock.tcl,\
		^FAIL +flat timing with fill \(func. slow corner. extracted parasitics. propagated clocks\): setup -) \
	$(call check_bad,clock_tree,check-clock-tree,CHECK_FAULT=tests/cases/checks/late_tile_clock.tcl,\
		^FAIL +clk: .* skew) \
	$(call check_bad,utilization,check-utilization,CHECK_FAULT=tests/cases/checks/wide_channel.tcl,\
		^FAIL +channel u_tile2 to u_tile3) \
	$(call check_bad,tile_utilization,check-utilization,CHECK_FAULT=tests/cases/checks/sparse_tile.tcl,\
		^FAIL +tile utilization .*final.def) \
	$(call check_bad,gating,check-power,CHECK_GATING_FAULT=tests/cases/checks/gating_bypassed.sed,\
		^FAIL +pea_tile: 0 of) \
	$(call check_bad,power,check-power,CHECK_POWER_RUNS_FILE=tests/cases/checks/power_busy_idle.txt,\
		^FAIL +idle over full load) \
	$(call check_bad,x,check-x,CHECK_FAULT=tests/cases/checks/x_ring_reset_lost.sv,\
		^ +FAIL +ring_out unknown) \
	$(call check_bad,scan,check-scan,CHECK_FAULT=tests/cases/checks/scan_tile_input_stuck.sv,\
		^ +FAIL +chain 5:) \
	test -z "$$missed" || echo "faults not caught:$$missed"; \
	echo "$$caught passed, $$(echo $$missed | wc -w) failed"; \
	test -z "$$missed"

# own checks on the tile and the compact top with spare cells
SPARES_CHECK_TILE := $(CHECK_ROOT)/build/tile_spares
SPARES_CHECK_TOP := $(CHECK_ROOT)/build/top_spares
SPARES_CHECK_SETTINGS = CHECK_TILE_RESULTS=$(SPARES_CHECK_TILE)/orfs/results/ihp-sg13g2/pea_tile/base \
	CHECK_TOP_RESULTS=$(SPARES_CHECK_TOP)/orfs/results/ihp-sg13g2/pea_top/base \
	CHECK_TILE_STAGE=routed CHECK_TOP_STAGE=routed CHECK_TILE_VIEWS=$(SPARES_CHECK_TILE)/views \
	CHECKS=$(CHECK_ROOT)/build/checks_spares \
	CHECK_RTL="$(RTL_FILES)" \
	CHECK_TB_FILES="$(PEA_ROOT)/tb/pea_tb_ring_stage.sv $(PEA_ROOT)/tb/pea_tb.sv" \
	CHECK_X_DEFINES=+define+PEA_X_CAPTURE

.PHONY: spares-own-checks spares-own-checks-bad own-checks-bad-spares
spares-own-checks: $(SPARES_CHECK_TOP)/stamp/gds $(SPARES_CHECK_TILE)/stamp/views
	$(MAKE) --no-print-directory own-checks $(SPARES_CHECK_SETTINGS)

spares-own-checks-bad: $(SPARES_CHECK_TOP)/stamp/gds $(SPARES_CHECK_TILE)/stamp/views
	$(MAKE) --no-print-directory own-checks-bad-spares $(SPARES_CHECK_SETTINGS)

# The checks' bad inputs for spare cells, on a layout that has them
own-checks-bad-spares:
	@mkdir -p $(CHECKS)/bad
	@caught=0; missed=""; \
	$(call check_bad,spare_unclocked,check-clock-tree,CHECK_FAULT=tests/cases/checks/spare_flop_unclocked.tcl,\
		^FAIL +spare flops: [0-9]+ of [0-9]+ measured above) \
	$(call check_bad,spare_count,check-clock-tree,CHECK_TILE_SPARE_FLOPS=0,\
		^FAIL +spare flops: [0-9]+ in the netlists. [0-9]+ placed) \
	$(call check_bad,spare_off_chains,check-scan,CHECK_SCAN_FAULT=tests/cases/checks/spare_flop_renamed.sed,\
		^FAIL +pea_tile: flops on no chain that are not spares: 1 ) \
	$(call check_bad,spare_reset,check-scan,CHECK_SCAN_FAULT=tests/cases/checks/spare_reset_released.sed,\
		^FAIL +pea_tile: spare flops not held in reset: 1 ) \
	$(call check_bad,spare_dropped_scan,check-scan,CHECK_SCAN_FAULT=tests/cases/checks/spare_flops_dropped.sed,\
		^FAIL +pea_tile: 0 spare flops in the netlist off the chains. [1-9][0-9]* placed) \
	$(call check_bad,spare_dropped_gating,check-power,CHECK_GATING_FAULT=tests/cases/checks/spare_flops_dropped.sed,\
		^FAIL +pea_tile: 0 spare flops in the netlist. [1-9][0-9]* placed) \
	test -z "$$missed" || echo "faults not caught:$$missed"; \
	echo "$$caught passed, $$(echo $$missed | wc -w) failed"; \
	test -z "$$missed"

# $(call reset_check_netlist,FOLDER) synthesizes the top from
# CHECK_SOURCE_FILES into FOLDER, for the reset structure check
define reset_check_netlist
	@mkdir -p $(1)
	$(SYNTH_ENV) THREADS=$(CHECK_THREADS) $(SYNTH) --run-record $(1)/run.json tools/synth_top.tcl $(1) \
		$(abspath $(CHECK_SOURCE_FILES)) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; false; }
endef
