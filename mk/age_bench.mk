# =============================================================================
# age_bench.mk : bank testbench of the age stamp alias bound
# =============================================================================

AGE_DIR    := $(BUILD)/age_tb
AGE_RTL    := $(sort $(wildcard rtl/qfm_bank*.sv)) rtl/qfm_clock_gate.sv rtl/qfm_rf_2c_64x64.sv \
              rtl/qfm_ram_sp_256x64.sv
AGE_MODELS := models/fakeregfile_64x64.v models/fakeram_256x64.v
AGE_FILES  := tb/qfm_tb_pkg.sv tb/qfm_age_tb.sv

# Case, epoch length, age limit and expected verdict of each run. The reset
# value of AGE (shift 2, limit 2) is an epoch of 1024 cycles with limit 2.
# drain_restart runs with the age evictor off and ignores both fields.
AGE_RUNS   := interval_idle:256:15:pass \
              interval_input:256:15:pass \
              interval_miss:256:15:pass \
              alias:256:15:pass \
              bound_idle:256:4:pass \
              bound_idle:1024:2:pass \
              bound_input:1024:4:pass \
              region:1024:4:pass \
              region_miss:1024:4:pass \
              region_miss:1024:2:pass \
              drain_restart:256:15:pass \
              drain_sweep:256:15:pass \
              region_miss:1024:5:fail \
              region:256:15:fail

.PHONY: age-bench

# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------

$(AGE_DIR)/obj/qfm_age_tb: $(AGE_RTL) $(AGE_MODELS) $(AGE_FILES)
	@test -f $(BENCH_CELLS) || { echo "missing cell models: $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(AGE_DIR)
	verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module qfm_age_tb -Itb --Mdir $(AGE_DIR)/obj -o qfm_age_tb \
	  $(AGE_RTL) $(AGE_MODELS) $(BENCH_CELLS) $(AGE_FILES) > $(AGE_DIR)/build.log 2>&1 \
	  || { tail -30 $(AGE_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The last two runs lie just and far outside the programming region. Each
# must fail, and only on residents that survive a stamp wrap, so
# that a hang or a fault of the bench is never taken for the intended failure.
age-bench: $(AGE_DIR)/obj/qfm_age_tb
	@status=0; \
	for run in $(AGE_RUNS); do \
	  IFS=: read -r name epoch limit expect <<< "$$run"; \
	  log=$(AGE_DIR)/$$name.$$epoch.$$limit.log; \
	  start=$$(date +%s.%N); \
	  $(AGE_DIR)/obj/qfm_age_tb +case=$$name +epoch=$$epoch +limit=$$limit > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^AGE (PASS|FAIL)' $$log | tail -1 || true); \
	  printf '%-14s E %-5s L %-2s %6.2f s  %s\n' $$name $$epoch $$limit $$seconds "$${verdict:-no verdict}"; \
	  grep -E '^FIGURE' $$log || true; \
	  if [ "$$expect" = pass ]; then \
	    if [ "$$verdict" != "AGE PASS" ] || grep -q '^AGE FAIL' $$log; then \
	      grep -m 3 '^ERROR' $$log || true; \
	      status=1; \
	    fi; \
	    continue; \
	  fi; \
	  errors=$$(sed -n 's/^AGE FAIL: \([0-9]*\) errors.*/\1/p' $$log | tail -1); \
	  wrapped=$$(sed -n 's/^FIGURE region_wrapped \([0-9]*\)$$/\1/p' $$log | tail -1); \
	  grep -m 2 '^ERROR' $$log || true; \
	  if [ -z "$$errors" ] || [ -z "$$wrapped" ] || [ "$$wrapped" = 0 ] || [ "$$errors" != "$$wrapped" ]; then \
	    echo "age-bench: $$name at E $$epoch, L $$limit did not fail on the stamp wrap check alone"; \
	    status=1; \
	  else \
	    echo "age-bench: $$name at E $$epoch, L $$limit fails on the stamp wrap check as intended"; \
	  fi; \
	done; \
	exit $$status
