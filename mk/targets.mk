# =============================================================================
# targets.mk : target checks, their self-test and flat timing
# =============================================================================

TARGETS_OUT      := $(BUILD)/targets
TARGETS_RUNS     ?= $(BUILD)/signoff
TARGETS_OPENROAD := openroad -exit -no_splash -threads $(THREADS)
TARGETS_STA      := sta -no_splash -threads $(THREADS) -exit
TARGETS_LEVELS   := qfm_top=$(TARGETS_RUNS)/qfm_top qfm_bank=$(TARGETS_RUNS)/qfm_bank \
                    qfm_merge=$(TARGETS_RUNS)/qfm_merge

.PHONY: targets targets-selftest flat-timing

# One check: 1 log name, 2 command. Its verdict lines are printed, its whole
# output goes to the log, and a check that prints no verdict fails.
define target_check
$(2) > $(TARGETS_OUT)/logs/$(1).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $(TARGETS_OUT)/logs/$(1).log \
  || { echo "FAIL $(1): no verdict, see $(TARGETS_OUT)/logs/$(1).log"; status=1; };
endef

# -----------------------------------------------------------------------------
# Targets that the sign-off command does not judge
# -----------------------------------------------------------------------------

# Every check runs, and the target fails when any of them fails. The layout
# checks read build/LEVEL/6_final.odb (utilization the scan-stitched
# 3_2_scan.odb), the others the levels' sign-off runs.
targets:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; \
	for level in qfm_bank qfm_merge qfm_top; do \
	  $(call target_check,slvt_$$level,LEVEL=$$level $(TARGETS_OPENROAD) scripts/targets/slvt_share.tcl) \
	done; \
	for level in qfm_bank qfm_merge; do \
	  $(call target_check,utilization_$$level,LEVEL=$$level $(TARGETS_OPENROAD) scripts/targets/utilization.tcl) \
	done; \
	$(call target_check,channels,LEVEL=qfm_top $(TARGETS_OPENROAD) scripts/targets/channels.tcl) \
	for level in qfm_bank qfm_merge; do \
	  $(call target_check,clock_tree_$$level,FLAT_RUNS=$$level=$(TARGETS_RUNS)/$$level \
	    FLAT_OUT=$(TARGETS_OUT)/clock_tree/$$level $(TARGETS_STA) scripts/targets/clock_tree.tcl) \
	done; \
	$(call target_check,clock_tree_qfm_top,FLAT_RUNS="$(TARGETS_LEVELS)" \
	  FLAT_OUT=$(TARGETS_OUT)/clock_tree/qfm_top $(TARGETS_STA) scripts/targets/clock_tree.tcl) \
	$(call target_check,ir_drop,python3 scripts/targets/ir_drop.py \
	  --top $(TARGETS_RUNS)/qfm_top/report.json --partition $(TARGETS_RUNS)/qfm_bank/report.json \
	  --partition $(TARGETS_RUNS)/qfm_merge/report.json) \
	exit $$status

# -----------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# -----------------------------------------------------------------------------

flat-timing:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call target_check,flat_$${mode}_$$corner,FLAT_RUNS="$(TARGETS_LEVELS)" FLAT_MODE=$$mode \
	      FLAT_CORNER=$$corner FLAT_OUT=$(TARGETS_OUT)/flat/qfm_top_$${mode}_$$corner \
	      $(TARGETS_STA) scripts/flat_timing.tcl) \
	  done; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Self-test: every check must fail on a bad input
# -----------------------------------------------------------------------------

# The bad inputs are doctored copies of the placed databases, small reports
# with a drop over the limit, a tightened clock tree limit, a setup
# uncertainty of 400 ps and missing files. Each case must exit non-zero and
# print the failure named in it. make -k runs every case.
SELFTEST          := $(TARGETS_OUT)/selftest
SELFTEST_BANK_DB  ?= $(BUILD)/qfm_bank/3_2_scan.odb
SELFTEST_TOP_DB   ?= $(BUILD)/qfm_top/3_4_dplace.odb
SELFTEST_BANK_RUN ?= $(TARGETS_RUNS)/qfm_bank
SELFTEST_CASES    := slvt slvt_missing utilization channels clock_tree ir_drop ir_drop_missing \
                     ir_drop_stale flat_timing flat_timing_missing

# 1 case, 2 pattern that its output must hold, 3 command, 4 prerequisites
define selftest_case
.PHONY: targets-selftest-$(1)
targets-selftest-$(1): $(4)
	@mkdir -p $(SELFTEST)/logs
	@rm -f $(SELFTEST)/logs/$(1).log; status=0; \
	{ $(3); } > $(SELFTEST)/logs/$(1).log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SELFTEST)/logs/$(1).log || true; \
	if [ $$$$status -ne 0 ] && grep -qE '$(2)' $(SELFTEST)/logs/$(1).log; then \
	  echo "SELFTEST PASS $(1): failed as it must"; \
	else \
	  echo "SELFTEST FAIL $(1): exit $$$$status, no line matches '$(2)'"; exit 1; \
	fi
endef

# 1 kind of doctoring, 2 database to start from
define selftest_database
SELFTEST_KIND=$(1) SELFTEST_BASE=$(2) SELFTEST_OUT=$(SELFTEST)/$(1).odb $(TARGETS_OPENROAD) scripts/targets/selftest.tcl &&
endef

.PHONY: targets-selftest-reports
targets-selftest-reports:
	@python3 scripts/targets/selftest_reports.py $(SELFTEST)/reports

$(eval $(call selftest_case,slvt,^FAIL slvt_share qfm_bank: [0-9.]+% SLVT,\
  $(call selftest_database,slvt,$(SELFTEST_BANK_DB)) \
  LEVEL=qfm_bank TARGET_DB=$(SELFTEST)/slvt.odb $(TARGETS_OPENROAD) scripts/targets/slvt_share.tcl))

$(eval $(call selftest_case,slvt_missing,^FAIL slvt_share qfm_bank: cannot run,\
  LEVEL=qfm_bank TARGET_DB=$(SELFTEST)/missing.odb $(TARGETS_OPENROAD) scripts/targets/slvt_share.tcl))

$(eval $(call selftest_case,utilization,^FAIL utilization qfm_bank: [0-9.]+%,\
  $(call selftest_database,utilization,$(SELFTEST_BANK_DB)) \
  LEVEL=qfm_bank TARGET_DB=$(SELFTEST)/utilization.odb $(TARGETS_OPENROAD) scripts/targets/utilization.tcl))

$(eval $(call selftest_case,channels,^FAIL channels qfm_top: widest,\
  $(call selftest_database,channels,$(SELFTEST_TOP_DB)) \
  LEVEL=qfm_top TARGET_DB=$(SELFTEST)/channels.odb $(TARGETS_OPENROAD) scripts/targets/channels.tcl))

$(eval $(call selftest_case,clock_tree,^FAIL clock_tree qfm_bank skew,\
  FLAT_RUNS=qfm_bank=$(SELFTEST_BANK_RUN) FLAT_OUT=$(SELFTEST)/clock_tree CLOCK_TREE_LIMITS="skew 10" \
  $(TARGETS_STA) scripts/targets/clock_tree.tcl))

$(eval $(call selftest_case,ir_drop,^FAIL ir_drop VDD: 3.100%,\
  python3 scripts/targets/ir_drop.py --top $(SELFTEST)/reports/top_high.json \
  --partition $(SELFTEST)/reports/partition.json,targets-selftest-reports))

$(eval $(call selftest_case,ir_drop_missing,^FAIL ir_drop: cannot run.*no measured drop,\
  python3 scripts/targets/ir_drop.py --top $(SELFTEST)/reports/no_ir.json \
  --partition $(SELFTEST)/reports/partition.json,targets-selftest-reports))

$(eval $(call selftest_case,ir_drop_stale,^FAIL ir_drop: cannot run.*not from the current,\
  python3 scripts/targets/ir_drop.py --top $(SELFTEST)/reports/stale.json \
  --partition $(SELFTEST)/reports/partition.json,targets-selftest-reports))

$(eval $(call selftest_case,flat_timing,^FAIL flat_timing qfm_bank func SS setup: worst slack -,\
  printf 'set qfm_mode func\nsource constraints/qfm_bank.common.sdc\nset_clock_uncertainty -setup 400 [get_clocks clk]\n' \
    > $(SELFTEST)/tight_setup.sdc && \
  FLAT_RUNS=qfm_bank=$(SELFTEST_BANK_RUN) FLAT_SDC=$(SELFTEST)/tight_setup.sdc FLAT_OUT=$(SELFTEST)/flat \
  $(TARGETS_STA) scripts/flat_timing.tcl))

$(eval $(call selftest_case,flat_timing_missing,^FAIL flat_timing: cannot load the levels: missing netlist,\
  FLAT_RUNS="qfm_top=$(SELFTEST)/missing qfm_bank=$(SELFTEST_BANK_RUN)" FLAT_OUT=$(SELFTEST)/flat_missing \
  $(TARGETS_STA) scripts/flat_timing.tcl))

targets-selftest: $(addprefix targets-selftest-,$(SELFTEST_CASES))

# -----------------------------------------------------------------------------
# Power breakdown of every level (an analysis; it changes no design file)
# -----------------------------------------------------------------------------

# Each level's power by part, from what its sign-off run computed its power
# from (power_breakdown.tcl), and the tables of every level with the whole
# top composed of its own cells and the partitions' runs (power_table.py).
POWER_OUT := $(BUILD)/power
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@for level in qfm_bank qfm_merge qfm_top; do \
	  echo "power breakdown $$level"; \
	  RUN=$(TARGETS_RUNS)/$$level OUT=$(POWER_OUT)/$$level.tsv LIMITS=signoff/$$level.limits.toml \
	    openroad -exit -no_splash -threads 1 scripts/power_breakdown.tcl > $(POWER_OUT)/$$level.log 2>&1 \
	    || { tail -5 $(POWER_OUT)/$$level.log; exit 1; }; \
	  grep '^POWER BREAKDOWN written' $(POWER_OUT)/$$level.log || exit 1; \
	done
	python3 scripts/power_table.py $(POWER_OUT)/qfm_bank.tsv $(POWER_OUT)/qfm_merge.tsv \
	  $(POWER_OUT)/qfm_top.tsv > $(POWER_OUT)/breakdown.rst

# Flat insertion and skew of clk at TT and FF, from the same levels' runs
# (the limits are the SS ones; the figures are what the documents read)
.PHONY: clock-tree-corners
clock-tree-corners:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; \
	for corner in TT FF; do \
	  $(call target_check,clock_tree_qfm_top_$$corner,CLOCK_TREE_CORNER=$$corner FLAT_RUNS="$(TARGETS_LEVELS)" \
	    FLAT_OUT=$(TARGETS_OUT)/clock_tree/qfm_top_$$corner $(TARGETS_STA) scripts/targets/clock_tree.tcl) \
	done; \
	exit $$status
