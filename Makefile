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
	@echo "make synth          synthesis of both levels"
	@echo "make place          both levels through global placement"
	@echo "make route          both levels through detailed routing and GDS"
	@echo "make own-checks     the project's checks beside sign-off"
	@echo "make handoff        views for chip integration in build/handoff"
	@echo "make signoff        everything from a clean checkout, then sign-off"
	@echo "make ci             what CI runs"

# CI steps
# Every step runs, and the last line counts them.
CI_STEPS := \
  ci-function-tile ci-function-top \
  synth place route \
  check-floorplan check-route \
  ci-early-tile ci-early-top \
  route-equiv

.PHONY: ci ci-function-tile ci-function-top ci-early-tile ci-early-top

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

ci-function-top:
	signoff run signoff/pea_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_top_function

# full rebuild, then sign-off at each level, tile first
# SIGNOFF_FLAGS="--release --record" for a release
SIGNOFF_FLAGS ?=

signoff: route
	@status=0; \
	signoff run signoff/pea_tile.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pea_top.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

ci-early-tile: tile-place
	signoff run signoff/pea_tile.toml --early $(BUILD)/tile/placed.def --out $(BUILD)/signoff/ci_tile_early

ci-early-top: top-place
	signoff run signoff/pea_top.toml --early $(BUILD)/top/placed.def --out $(BUILD)/signoff/ci_top_early

include $(sort $(wildcard tools/*.mk))
