# =============================================================================
# bench.mk : testbench runs in Verilator and the four-state check
# =============================================================================

BENCH_DIR    := $(BUILD)/tb
BENCH_RTL    := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := models/fakeregfile_64x64.v models/fakeram_256x64.v models/fakeregfile_128x64.v
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES  := tb/qfm_tb_pkg.sv tb/qfm_tb.sv
BENCH_TESTS  := workload backpressure hazards merge_rules tags reset_core reset_ring reset_min \
                config idle ring random
BENCH_PERIOD ?= 1.25
BENCH_SEED   ?= 1
XCHECK_RTL   ?= $(BENCH_RTL)
XCHECK_DIR   ?= $(BENCH_DIR)

.PHONY: bench xcheck xcheck-eco

# -----------------------------------------------------------------------------
# Verilator runs
# -----------------------------------------------------------------------------

# The clock gate cell is read from the installed platform, never copied.
$(BENCH_DIR)/obj/qfm_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/qfm_tb_tests.svh
	@test -f $(BENCH_CELLS) || { echo "missing cell models: $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module qfm_tb -Itb --Mdir $(BENCH_DIR)/obj -o qfm_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/qfm_tb
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/qfm_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  printf '%-14s %6.2f s  %s\n' $$test $$seconds "$${verdict:-no verdict}"; \
	  grep -E '^FIGURE' $$log || true; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Four-state check in Icarus
# -----------------------------------------------------------------------------

xcheck: $(XCHECK_RTL) $(BENCH_MODELS) tb/qfm_xcheck_tb.sv
	@test -f $(BENCH_CELLS) || { echo "missing cell models: $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s qfm_xcheck_tb $(XCHECK_RTL) $(BENCH_MODELS) $(BENCH_CELLS) \
	  tb/qfm_xcheck_tb.sv > $(XCHECK_DIR)/xcheck_build.log 2>&1 || { cat $(XCHECK_DIR)/xcheck_build.log; exit 1; }
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1 || true
	@tail -5 $(XCHECK_DIR)/xcheck.log
	@test "$$(grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_DIR)/xcheck.log | tail -1)" = "XCHECK PASS"

# A copy of the sources whose exp_rsp_valid flop never leaves X must fail
XCHECK_SELFTEST := $(BUILD)/xcheck_selftest
.PHONY: xcheck-selftest
xcheck-selftest:
	@rm -rf $(XCHECK_SELFTEST) && mkdir -p $(XCHECK_SELFTEST)/rtl
	@cp $(BENCH_RTL) $(XCHECK_SELFTEST)/rtl/
	@sed -i -e "s/exp_rsp_valid <= 1'b0;/exp_rsp_valid <= exp_rsp_valid;/" \
	  -e "s/exp_rsp_valid <= own_rsp_valid;/exp_rsp_valid <= exp_rsp_valid | own_rsp_valid;/" \
	  $(XCHECK_SELFTEST)/rtl/qfm_export.sv
	@test $$(grep -c 'exp_rsp_valid <= exp_rsp_valid' $(XCHECK_SELFTEST)/rtl/qfm_export.sv) = 2 \
	  || { echo "xcheck self-test: the doctoring no longer matches qfm_export.sv"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck XCHECK_RTL="$(addprefix $(XCHECK_SELFTEST)/,$(BENCH_RTL))" \
	    XCHECK_DIR=$(XCHECK_SELFTEST) > $(XCHECK_SELFTEST)/make.log 2>&1; then \
	  echo "xcheck self-test: FAIL (the doctored sources passed)"; exit 1; \
	fi
	@grep -E '^XCHECK FAIL' $(XCHECK_SELFTEST)/xcheck.log \
	  || { echo "xcheck self-test: FAIL (no XCHECK FAIL line)"; exit 1; }
	@echo "xcheck self-test: PASS"

# The same check on the patched ECO sources (eco.mk)
xcheck-eco: eco-rtl
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(addprefix $(BUILD)/eco/,$(BENCH_RTL))" \
	  XCHECK_DIR=$(BUILD)/eco/xcheck
