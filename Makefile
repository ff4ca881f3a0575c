# Gooding-PEA build, with tool commands in tools/*.mk

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
JOBS ?= 8

.PHONY: all help ci signoff

all: help

help:
	@echo "make cases          regenerate the test vectors in tests/cases"
	@echo "make bench          all testbench runs on the RTL"
	@echo "make synth          synthesis of the tile and the compact top"
	@echo "make place          both levels through global placement"
	@echo "make route          both levels through detailed routing and GDS"
	@echo "make spares-gds     the tile and the compact top, then the spare stages, to GDS"
	@echo "make spare-report   the spares of both levels: groups, ties, clocks, distances, decap"
	@echo "make spares-own-checks  the project's checks beside sign-off, on the top with spares"
	@echo "make handoff        views for chip integration in build/handoff"
	@echo "make signoff        the current release from a clean checkout, then sign-off"
	@echo "make ci             what CI runs"

# CI steps
# Every step runs, and the last line counts them.
# They cover the current release's levels, pea_tile_spares and
# pea_top_spares, on the flow of both levels.
CI_STEPS := \
  ci-function-tile-spares ci-function-top-spares ci-rtl-checks \
  synth place route spares-route \
  ci-floorplan ci-route-check \
  ci-early-tile-spares ci-early-top-spares \
  ci-route-equiv

.PHONY: ci ci-function-tile ci-function-compact ci-early-tile \
	ci-early-compact ci-floorplan ci-route-check ci-route-equiv ci-function-tile-spares ci-function-top-spares \
	ci-early-tile-spares ci-early-top-spares ci-rtl-checks

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-tile:
	signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_tile_function

ci-function-compact:
	signoff run signoff/pea_top_compact.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out $(BUILD)/signoff/ci_compact_function

ci-function-tile-spares:
	signoff run signoff/pea_tile_spares.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out $(BUILD)/signoff/ci_tile_spares_function

ci-function-top-spares:
	signoff run signoff/pea_top_spares.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out $(BUILD)/signoff/ci_top_spares_function

# reset structure and elaboration at both sizes, with their bad inputs
ci-rtl-checks: check-reset-structure check-reset-structure-bad check-sizes check-sizes-bad

ci-floorplan: check-floorplan-tile check-floorplan-release-2.0 check-floorplan-release-2.1

ci-route-check: check-route-bad check-route-spares spare-report spare-report-bad

ci-route-equiv: spares-route-equiv

# full rebuild, then sign-off at each level, tile first
# SIGNOFF_FLAGS="--release --record" for a release
SIGNOFF_FLAGS ?=

# The release is the tile and the compact top with spare cells, signed off
# with the own checks on the top with spares, the spare report and the RTL
# checks.
signoff: route spares-gds
	@status=0; \
	signoff run signoff/pea_tile_spares.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pea_top_spares.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory check-reset-structure check-sizes || status=1; \
	exit $$status

ci-early-tile: tile-place
	signoff run signoff/pea_tile.toml --early $(BUILD)/tile/placed.def --out $(BUILD)/signoff/ci_tile_early

ci-early-compact: compact-place
	signoff run signoff/pea_top_compact.toml --early $(BUILD)/compact/placed.def --out $(BUILD)/signoff/ci_compact_early

# The spares go in after routing, so the levels with spares take their
# early run on release 2.0's placed layouts.
ci-early-tile-spares: tile-place
	signoff run signoff/pea_tile_spares.toml --early $(BUILD)/tile/placed.def --out $(BUILD)/signoff/ci_tile_spares_early

ci-early-top-spares: compact-place
	signoff run signoff/pea_top_spares.toml --early $(BUILD)/compact/placed.def --out $(BUILD)/signoff/ci_top_spares_early

include $(filter-out tools/top_eco1.mk,$(sort $(wildcard tools/*.mk)))

# stricter antenna run on the top's GDS, tiles and SRAMs in
# A copy of the kit's antenna deck counts a diode only from the metal step at
# which it joins the net, so nets that cross a tile's edge are judged as
# drawn. Ratios up to 220 may stand against the deck's 200. The run takes
# about 35 minutes on one core.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := $(BUILD)/antenna
# From release 2.1 the top is the one with spares, on the tile with spares.
ANTENNA_TOP := $(BUILD)/top_spares/final
ANTENNA_TILE := $(BUILD)/tile_spares
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

.PHONY: antenna-strict antenna-strict-bad

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna_ratios.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
		-e "/^# -* Ant.d\/f -*$$/r scripts/antenna_ratios.drc" $< > $@
	grep -q 'area(d) > 0.16 ? 0 : area' $@ && grep -q 'cumulative ratio of every' $@ \
		|| { echo "the kit's antenna deck no longer takes the strict edits"; rm -f $@; false; }

# KLayout reads a relative report path from the layout's folder and exits 0
# when it can't write there, so the paths are absolute and the log is read.
$(ANTENNA_OUT)/gates.txt: $(ANTENNA_OUT)/strict.drc $(ANTENNA_TOP).gds
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_TOP).gds) -rd topcell=pea_top \
		-rd report=$(abspath $(ANTENNA_OUT)/antenna.lyrdb) -rd ratios=$(abspath $@.new) -rd threads=4 \
		> $(ANTENNA_OUT)/klayout.log 2>&1 || { tail -20 $(ANTENNA_OUT)/klayout.log; false; }
	! grep -n '^ERROR' $(ANTENNA_OUT)/klayout.log
	test -s $(ANTENNA_OUT)/antenna.lyrdb && test -s $@.new
	mv $@.new $@

ANTENNA_REPORT = python3 scripts/antenna_ratios.py --top-def $(ANTENNA_TOP).def --tile-def $(ANTENNA_TILE)/final.def \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef $(ANTENNA_TILE)/views/pea_tile.lef \
	$(foreach lef,$(SRAM_LEFS),--lef $(lef))

antenna-strict: $(ANTENNA_OUT)/gates.txt
	@echo "markers in the deck's own report: $$(grep -c '<item>' $(ANTENNA_OUT)/antenna.lyrdb || true)"
	$(ANTENNA_REPORT) $<

# The report must fail a gate list with a net over 220.
antenna-strict-bad:
	@mkdir -p $(ANTENNA_OUT)
	if $(ANTENNA_REPORT) tests/cases/checks/antenna_gate_over.txt > $(ANTENNA_OUT)/bad.log 2>&1; then \
		cat $(ANTENNA_OUT)/bad.log; echo "the antenna report passed a ratio of 250"; exit 1; fi
	grep -E '^FAIL +1 nets over an antenna ratio of 220' $(ANTENNA_OUT)/bad.log \
		|| { cat $(ANTENNA_OUT)/bad.log; echo "the antenna report failed for another reason"; exit 1; }

# floorplan and scan targets of the compact top (release 2.0)
COMPACT_BAD_DEF = $(COMPACT_BUILD)/reports/compact_rows_swapped.def

.PHONY: check-floorplan-compact check-floorplan-compact-bad check-floorplan-release-2.0

check-floorplan-compact: $(COMPACT_BUILD)/placed.def
	@mkdir -p $(COMPACT_BUILD)/reports
	PEA_LEVEL=compact PEA_DEF=$< PEA_CONFIG=$(PEA_ROOT)/flow/compact/config.mk PEA_LEFS="$(TOP_LEFS)" \
		$(CHECK_FLOORPLAN) > $(COMPACT_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -v '^\[INFO' $(COMPACT_BUILD)/reports/check_floorplan.txt; exit $$status

# The checker must reject the placed compact top with its lowest R0 row of
# SRAMs turned to MX and op_valid moved to the west edge, and it must name
# both faults.
check-floorplan-compact-bad: $(COMPACT_BUILD)/placed.def
	@mkdir -p $(COMPACT_BUILD)/reports
	PEA_LEFS="$(TOP_LEFS)" PEA_DEF=$< PEA_BAD_DEF=$(COMPACT_BAD_DEF) openroad -no_init -no_splash -exit \
		$(PEA_ROOT)/tests/cases/flow/compact_rows_swapped.tcl > $(COMPACT_BUILD)/reports/compact_rows_swapped.log 2>&1 \
		|| { tail -20 $(COMPACT_BUILD)/reports/compact_rows_swapped.log; exit 1; }
	if PEA_LEVEL=compact PEA_DEF=$(COMPACT_BAD_DEF) PEA_CONFIG=$(PEA_ROOT)/flow/compact/config.mk PEA_LEFS="$(TOP_LEFS)" \
		$(CHECK_FLOORPLAN) > $(COMPACT_BUILD)/reports/check_floorplan_bad.txt 2>&1; then \
		echo "the floorplan check passed a compact top with a turned SRAM row"; exit 1; fi
	grep -E '^FAIL +SRAM row orientations ' $(COMPACT_BUILD)/reports/check_floorplan_bad.txt \
		&& grep -E '^FAIL +pin sides: .*op_valid \(west ' $(COMPACT_BUILD)/reports/check_floorplan_bad.txt \
		|| { grep '^FAIL' $(COMPACT_BUILD)/reports/check_floorplan_bad.txt; \
			echo "the floorplan check failed the bad compact top for another reason"; exit 1; }

check-floorplan-release-2.0: check-floorplan-bad check-floorplan-compact-bad check-floorplan-compact

# floorplan check of each level with spares (release 2.1), on its final
# DEF, and the check of the hand-off's list of spares
SPARE_CHECKS := $(PEA_ROOT)/build/spare_checks
SPARE_TILE_BUILD := $(TILE_SPARES_BUILD)
SPARE_TOP_BUILD := $(TOP_SPARES_BUILD)
SPARE_TOP_LEFS := $(TILE_LEFS) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	$(SPARE_TILE_BUILD)/views/pea_tile.lef
SPARE_BAD_DEF := $(SPARE_CHECKS)/spares_broken.def

.PHONY: check-floorplan-tile-spares check-floorplan-top-spares check-floorplan-spares-bad \
	check-floorplan-release-2.1 spare-list check-handoff-spares check-handoff-spares-bad

# floorplan, scan and spare targets on the final DEFs
check-floorplan-tile-spares: $(SPARE_TILE_BUILD)/stamp/gds
	@mkdir -p $(SPARE_CHECKS)
	PEA_LEVEL=tile PEA_SPARES=$(PEA_ROOT)/flow/spares/tile.mk PEA_DEF=$(SPARE_TILE_BUILD)/final.def \
		PEA_CONFIG=$(PEA_ROOT)/flow/tile/config.mk PEA_LEFS="$(TILE_LEFS)" \
		$(CHECK_FLOORPLAN) > $(SPARE_CHECKS)/check_floorplan_tile.txt 2>&1; \
		status=$$?; grep -v '^\[INFO' $(SPARE_CHECKS)/check_floorplan_tile.txt; exit $$status

check-floorplan-top-spares: $(SPARE_TOP_BUILD)/stamp/gds
	@mkdir -p $(SPARE_CHECKS)
	PEA_LEVEL=compact PEA_SPARES=$(PEA_ROOT)/flow/spares/top.mk PEA_DEF=$(SPARE_TOP_BUILD)/final.def \
		PEA_CONFIG=$(PEA_ROOT)/flow/compact/config.mk PEA_LEFS="$(SPARE_TOP_LEFS)" \
		$(CHECK_FLOORPLAN) > $(SPARE_CHECKS)/check_floorplan_top.txt 2>&1; \
		status=$$?; grep -v '^\[INFO' $(SPARE_CHECKS)/check_floorplan_top.txt; exit $$status

# The checker must reject the tile with one spare input untied, group 12
# gone, spare_03_xor2 renamed and spare_00_inv_0 in a switch strip, and it
# must name each fault.
check-floorplan-spares-bad: $(SPARE_TILE_BUILD)/stamp/gds
	@mkdir -p $(SPARE_CHECKS)
	PEA_LEFS="$(TILE_LEFS)" PEA_DEF=$(SPARE_TILE_BUILD)/final.def PEA_BAD_DEF=$(SPARE_BAD_DEF) \
		openroad -no_init -no_splash -exit $(PEA_ROOT)/tests/cases/flow/spares_broken.tcl \
		> $(SPARE_CHECKS)/spares_broken.log 2>&1 || { tail -20 $(SPARE_CHECKS)/spares_broken.log; exit 1; }
	if PEA_LEVEL=tile PEA_SPARES=$(PEA_ROOT)/flow/spares/tile.mk PEA_DEF=$(SPARE_BAD_DEF) \
		PEA_CONFIG=$(PEA_ROOT)/flow/tile/config.mk PEA_LEFS="$(TILE_LEFS)" \
		$(CHECK_FLOORPLAN) > $(SPARE_CHECKS)/check_floorplan_bad.txt 2>&1; then \
		echo "the floorplan check passed a tile with broken spares"; exit 1; fi
	grep -E '^FAIL +spare grid: .*group 12 at .* missing' $(SPARE_CHECKS)/check_floorplan_bad.txt \
		&& grep -E '^FAIL +spare prefix: .*eco_03_xor2 ' $(SPARE_CHECKS)/check_floorplan_bad.txt \
		&& grep -E '^FAIL +spare ties: .*spare_07_nand2_0/A open' $(SPARE_CHECKS)/check_floorplan_bad.txt \
		&& grep -E '^FAIL +spare keep-outs: .*spare_00_inv_0 in region switch_west_1' \
			$(SPARE_CHECKS)/check_floorplan_bad.txt \
		|| { grep '^FAIL' $(SPARE_CHECKS)/check_floorplan_bad.txt; \
			echo "the floorplan check did not name every fault of the broken spares"; exit 1; }

check-floorplan-release-2.1: check-floorplan-spares-bad check-floorplan-tile-spares check-floorplan-top-spares

# list of spares
# $(call write_spare_list,LIST,LOG) writes the spares of both levels, the
# tile's as its own instances.
define write_spare_list
	PEA_LEFS="$(SPARE_TOP_LEFS)" PEA_TILE_DEF=$(SPARE_TILE_BUILD)/final.def PEA_TOP_DEF=$(SPARE_TOP_BUILD)/final.def \
		PEA_SPARE_LIST=$(1) openroad -no_init -no_splash -exit $(PEA_ROOT)/scripts/spare_list.tcl > $(2) 2>&1 \
		|| { tail -20 $(2); exit 1; }
endef

# the list alone, outside the hand-off
spare-list: $(SPARE_TILE_BUILD)/stamp/gds $(SPARE_TOP_BUILD)/stamp/gds
	@mkdir -p $(SPARE_CHECKS)
	$(call write_spare_list,$(SPARE_CHECKS)/pea_top_spares.csv,$(SPARE_CHECKS)/spare_list.log)
	grep -v '^\[INFO' $(SPARE_CHECKS)/spare_list.log

# The list is read against the DEFs as they stand, so a list older than a
# rebuilt level fails.
SPARE_LIST ?= $(PEA_ROOT)/build/handoff/pea_top_spares.csv
CHECK_SPARE_LIST = python3 $(PEA_ROOT)/scripts/check_spare_list.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

check-handoff-spares:
	$(CHECK_SPARE_LIST) $(SPARE_LIST) tile=$(SPARE_TILE_BUILD)/final.def top=$(SPARE_TOP_BUILD)/final.def

# The check must fail the list with one spare moved, one left out and one
# of the tile's listed as the top's.
check-handoff-spares-bad:
	@mkdir -p $(SPARE_CHECKS)
	sed -f $(PEA_ROOT)/tests/cases/checks/spare_list_edited.sed $(SPARE_LIST) > $(SPARE_CHECKS)/spare_list_edited.csv
	if $(CHECK_SPARE_LIST) $(SPARE_CHECKS)/spare_list_edited.csv tile=$(SPARE_TILE_BUILD)/final.def \
		top=$(SPARE_TOP_BUILD)/final.def > $(SPARE_CHECKS)/spare_list_edited.txt 2>&1; then \
		echo "the spare list check passed an edited list"; exit 1; fi
	grep -E '^FAIL +spare list tile: 1 fields that differ .*spare_00_mux2 x_um' $(SPARE_CHECKS)/spare_list_edited.txt \
		&& grep -E '^FAIL +spare list top: 1 spares of the database missing from the list: spare_10_nand2_1$$' \
			$(SPARE_CHECKS)/spare_list_edited.txt \
		&& grep -E '^FAIL +spare list top: 1 entries not in the database: u_tile0/spare_00_inv_0$$' \
			$(SPARE_CHECKS)/spare_list_edited.txt \
		|| { cat $(SPARE_CHECKS)/spare_list_edited.txt; \
			echo "the spare list check failed the edited list for another reason"; exit 1; }

# close pictures of one spare group in each level, for the README
SPARE_PICTURE = $(or $(PYTHON_EXE),python3) doc/spare_picture.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --margin 6

.PHONY: spare-pictures
spare-pictures: $(TILE_SPARES_BUILD)/stamp/gds $(TOP_SPARES_BUILD)/stamp/gds
	$(SPARE_PICTURE) --def $(TILE_SPARES_BUILD)/final.def --group 12 --out doc/pictures/spares_tile_12.png
	$(SPARE_PICTURE) --def $(TOP_SPARES_BUILD)/final.def --group 01 --out doc/pictures/spares_top_01.png

# reset structure of the top, on a netlist synthesized from CHECK_SOURCE_RTL
# The coefficient files sit in pea_tile, where each entry's clock gate opens
# on issue_cload, issue_entry, issue_rows and cfg_enable, so the trace ends
# at those tile pins.
CHECK_SOURCE_RTL ?= rtl
CHECK_SOURCE_FILES = $(CHECK_SOURCE_RTL)/pea_pkg.sv $(filter-out %/pea_pkg.sv,$(sort $(wildcard $(CHECK_SOURCE_RTL)/*.sv)))
RESET_CHECK_OUT := $(BUILD)/checks/reset_structure
RESET_CHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
RESET_CHECK = $(PYTHON) scripts/reset_structure.py $(foreach lib,$(RESET_CHECK_LIBS),--liberty $(lib)) \
	--top pea_top --reset rst_n --macro-pins RM_IHPSG13_1P_256x32_c2_bm_bist=A_MEN,A_WEN,A_REN,A_ADDR \
	--block-pins pea_tile=issue_cload,issue_entry,issue_rows,cfg_enable --storage '^u_slice[0-9]+\..*window'

# reset_check_netlist (tools/checks.mk) synthesizes the top for the check
.PHONY: check-reset-structure check-reset-structure-bad check-sizes check-sizes-bad

check-reset-structure:
	$(call reset_check_netlist,$(RESET_CHECK_OUT)/synth)
	$(RESET_CHECK) $(RESET_CHECK_OUT)/synth/pea_top.v

# The check must fail a netlist in which slice 0's bus valid flop is reset
# from the rst_n port, and name that flop with the coefficient SRAM's pins.
check-reset-structure-bad:
	$(call reset_check_netlist,$(RESET_CHECK_OUT)/bad)
	sed -f tests/cases/checks/coef_valid_async_reset.sed $(RESET_CHECK_OUT)/bad/pea_top.v > $(RESET_CHECK_OUT)/bad/edited.v
	! cmp -s $(RESET_CHECK_OUT)/bad/pea_top.v $(RESET_CHECK_OUT)/bad/edited.v \
		|| { echo "the fault found no bus valid flop in slice 0"; exit 1; }
	if $(RESET_CHECK) $(RESET_CHECK_OUT)/bad/edited.v > $(RESET_CHECK_OUT)/bad/check.log 2>&1; then \
		cat $(RESET_CHECK_OUT)/bad/check.log; echo "the reset check passed a bus valid flop reset from rst_n"; exit 1; fi
	grep -E '^FAIL +u_slice0\.bus_out_valid\S* reaches u_slice0\.u_coef\.u_macro/A_ADDR\[7:0\] A_MEN A_REN A_WEN$$' \
		$(RESET_CHECK_OUT)/bad/check.log \
		|| { grep '^FAIL' $(RESET_CHECK_OUT)/bad/check.log; echo "the reset check failed for another reason"; exit 1; }

# elaboration at PES_PER_TILE = 1 and 2
SIZES_CHECK_OUT := $(BUILD)/checks/sizes
SIZES_CHECK_MODELS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.sv

# $(call sizes_check,RTL FOLDER,OUTPUT FOLDER)
sizes_check = $(PYTHON) scripts/elaborate_sizes.py --package $(1)/pea_pkg.sv --parameter PES_PER_TILE \
	--value 1 --value 2 --top pea_top --define FUNCTIONAL --work $(2) \
	$$(ls $(1)/*.sv | grep -v '/pea_pkg\.sv$$' | sort) $(SIZES_CHECK_MODELS)

check-sizes:
	@mkdir -p $(SIZES_CHECK_OUT)
	$(call sizes_check,$(CHECK_SOURCE_RTL),$(SIZES_CHECK_OUT))

# The check must fail a pea_slice that writes and reads row 1 whatever
# PES_PER_TILE is, with both tools.
check-sizes-bad:
	rm -rf $(SIZES_CHECK_OUT)/bad && mkdir -p $(SIZES_CHECK_OUT)/bad/rtl
	cp $(CHECK_SOURCE_RTL)/*.sv $(SIZES_CHECK_OUT)/bad/rtl/
	sed -i -f tests/cases/checks/slice_row_one.sed $(SIZES_CHECK_OUT)/bad/rtl/pea_slice.sv
	grep -q row_check $(SIZES_CHECK_OUT)/bad/rtl/pea_slice.sv || { echo "the fault did not apply to pea_slice"; exit 1; }
	if $(call sizes_check,$(SIZES_CHECK_OUT)/bad/rtl,$(SIZES_CHECK_OUT)/bad) > $(SIZES_CHECK_OUT)/bad/check.log 2>&1; then \
		cat $(SIZES_CHECK_OUT)/bad/check.log; echo "the elaboration check passed a slice with row 1 at PES_PER_TILE = 1"; exit 1; fi
	grep -E '^FAIL +Verilator at PES_PER_TILE = 1: \S*pea_slice\.sv:[0-9]+: SELRANGE' $(SIZES_CHECK_OUT)/bad/check.log \
		&& grep -E '^FAIL +Icarus at PES_PER_TILE = 1: \S*pea_slice\.sv:[0-9]+: (Index \S+ is out of range|Part select .* vector)' \
			$(SIZES_CHECK_OUT)/bad/check.log \
		|| { grep '^FAIL' $(SIZES_CHECK_OUT)/bad/check.log; echo "the elaboration check failed for another reason"; exit 1; }
