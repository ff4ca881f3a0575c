# Testbench runs with Verilator, and with poppy for four-state runs

BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 2
BENCH_PERIOD_NS ?= 6.51

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_RTL := rtl/pea_pkg.sv $(filter-out rtl/pea_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_SOURCES := $(SIM_RTL) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.sv \
  tb/pea_tb_ring_stage.sv \
  tb/pea_tb.sv

# one entry a run, plusargs joined by commas as sign-off names the runs
BENCH_RUNS := test=workload test=half test=idle test=simd test=ring \
  test=backpressure,seed=1 test=backpressure,seed=2 test=coef test=reset_core test=reset_ring \
  test=capture test=capture_reset

# A run passes when its last line, apart from the simulator's own "- " report lines,
# is BENCH PASS. $(1) is the command that takes the plusargs, $(2) the log folder.
define bench_runs
	@mkdir -p $(2)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(2)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-28s pass %6.1f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-28s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: cases bench bench-four-state

cases:
	$(PYTHON) model/gen_cases.py tests/cases

$(SIM_DIR)/verilator/pea_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module pea_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator -o pea_tb \
	  $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || \
	  { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

bench: $(SIM_DIR)/verilator/pea_tb
	$(call bench_runs,$<,$(SIM_DIR)/verilator/logs)

$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' +define+FUNCTIONAL $(abspath $(SIM_SOURCES)) > $@

POPPY_RUN = poppy sim -f $(SIM_DIR)/poppy/files.f --top pea_tb --seed $${seed:-1} \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache

bench-four-state: $(SIM_DIR)/poppy/files.f
	$(call bench_runs,$(POPPY_RUN),$(SIM_DIR)/poppy/logs)
