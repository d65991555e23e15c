# ============================================================================
# bench.mk : Poppy and Verilator runs of the top-level testbench
# ============================================================================

BENCH_DIR    ?= $(BUILD)/bench
BENCH_JOBS   ?= $(THREADS)
BENCH_PERIOD ?= 1
BENCH_TESTS  ?= workload runs_of_one stalled_raster random_stalls short_batches split_batches \
                long_grant tag_mismatch window_error core_reset ahb_reset latency order_fill

# Package first, then every other RTL file, the macro models and the bench.
# The capture FIFO, engine response and run buffer read checks bind into the
# RTL, so the sign-off bench, which also runs on netlists, leaves them out.
BENCH_RTL   := rtl/common/sbt_pkg.sv \
               $(filter-out rtl/common/sbt_pkg.sv,$(sort $(wildcard rtl/*/*.sv))) \
               $(sort $(wildcard rtl/models/*.v))
BENCH_TB    := tb/sbt_tb_pkg.sv tb/sbt_tb.sv tb/sbt_tb_capture_check.sv tb/sbt_tb_response_check.sv \
               tb/sbt_merge_read_check.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_TB)

# Kit cells that the RTL instantiates, taken from the platform where it lies
BENCH_CELLS ?= $(firstword $(shell grep -l 'module ICGx1_ASAP7_75t_R' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v 2>/dev/null))
BENCH_LIST  := $(BENCH_DIR)/sbt_tb.f

# A run passes when it exits 0, its own last line is BENCH PASS and it
# printed no failure. Lines that start with "- " are the simulator's closing
# report, and Poppy reports an $error as a line that starts with ERROR.
define bench_judge
	status=0; \
	last=$$(grep -v '^- ' $(1) | tail -n 1 || true); \
	if [ $(2) -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|^ERROR:|Assertion failed|\$$error' $(1); then status=1; fi
endef

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator

$(BENCH_LIST): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) '-v' $(BENCH_CELLS) > $@

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
BENCH_VL_DIR := $(BENCH_DIR)/verilator
BENCH_VL_BIN := $(BENCH_VL_DIR)/Vsbt_tb

$(BENCH_VL_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_VL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module sbt_tb -Mdir $(BENCH_VL_DIR) -j $(BENCH_JOBS) $(BENCH_FILES) -v $(BENCH_CELLS) \
	  > $(BENCH_VL_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_VL_DIR)/build.log; exit 1; }

bench-verilator: $(BENCH_VL_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_VL_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  code=0; $(BENCH_VL_BIN) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call bench_judge,$$log,$$code); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-16s %s %6.2f s  %s\n' $$test $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ' || true)"; \
	  grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------
BENCH_POPPY_DIR := $(BENCH_DIR)/poppy

bench-poppy: $(BENCH_LIST)
	@mkdir -p $(BENCH_POPPY_DIR)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_POPPY_DIR)/$$test.log; \
	  code=0; poppy sim -f $(BENCH_LIST) --top sbt_tb --timescale 1ns/1ps --cache $(BENCH_POPPY_DIR)/cache \
	    +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
	  $(call bench_judge,$$log,$$code); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-16s %s  %s\n' $$test $$result "$$(grep '^FIGURE' $$log | tr '\n' ' ' || true)"; \
	  grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	exit $$failed
