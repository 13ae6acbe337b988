# =============================================================================
# Makefile : Hawksbill-QFM build, checks and hand-off
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
BUILD         := build
THREADS       ?= 4
SIGNOFF       ?= signoff

export THREADS

.PHONY: all ci ci-function ci-early check-floorplan-bank help

all: ci

include $(sort $(wildcard mk/*.mk))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: ci-function ci-place-bank ci-early check-floorplan-bank check-floorplan-selftest age-bench \
    view-limits-selftest xcheck xcheck-selftest

ci-function:
	$(SIGNOFF) run signoff/qfm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

ci-early: ci-place-bank synth-merge synth-top
	$(SIGNOFF) run signoff/qfm_bank.toml --early $(BUILD)/qfm_bank/3_2_scan.odb --out $(BUILD)/ci/early_bank
	$(SIGNOFF) run signoff/qfm_merge.toml --early $(BUILD)/qfm_merge/1_synth.v --out $(BUILD)/ci/early_merge
	$(SIGNOFF) run signoff/qfm_top.toml --early $(BUILD)/qfm_top/1_synth.v --out $(BUILD)/ci/early_top

check-floorplan-bank: ci-place-bank
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
