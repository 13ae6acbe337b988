# =============================================================================
# scan.mk : scan shift simulation of every level
# =============================================================================

SCAN_STAGE  ?= 3_4_dplace
SCAN_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS  := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MODELS := models/fakeregfile_64x64.v models/fakeram_256x64.v models/fakeregfile_128x64.v
SCAN_BENCH  := tb/qfm_scan_tb.sv tb/qfm_scan_sdfh.sv

SCAN_WIDTH_qfm_bank    := 4
SCAN_WIDTH_qfm_merge   := 4
SCAN_WIDTH_qfm_top     := 23
SCAN_DEFINES_qfm_top   := -DQFM_TOP

.PHONY: scan-shift scan-shift-bank scan-shift-merge scan-shift-top scan-protocol-selftest

scan-shift: scan-shift-bank scan-shift-merge scan-shift-top scan-protocol-selftest

# -----------------------------------------------------------------------------
# Trace, build and shift
# -----------------------------------------------------------------------------

# SCAN_NETLIST_<level> replaces the traced netlist in the simulation only.
# 1 level, 2 target suffix
define scan_level
SCAN_NETLIST_$(1) ?= $(BUILD)/$(1)/scan/$(1).sim.v

scan-shift-$(2): $(BUILD)/$(1)/$(SCAN_STAGE).odb scripts/scan_shift.tcl flow/scan/scan.tcl \
    $(SCAN_BENCH) $(SCAN_MODELS)
	@for model in $(SCAN_CELLS); do \
	  test -f $$$$model || { echo "SCAN FAIL missing cell model $$$$model"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/$(1)/scan
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SCAN_DB=$(SCAN_STAGE).odb \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_shift.tcl \
	  > $(BUILD)/$(1)/scan/trace.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/scan/trace.log; echo "SCAN FAIL $(1) chain trace"; exit 1; }
	@iverilog -g2012 -DQFM_LEVEL=$(1) -DQFM_SCAN_WIDTH=$(SCAN_WIDTH_$(1)) $(SCAN_DEFINES_$(1)) \
	  -s qfm_scan_tb -o $(BUILD)/$(1)/scan/shift.vvp $(SCAN_BENCH) $$(SCAN_NETLIST_$(1)) \
	  $(SCAN_MODELS) $(SCAN_CELLS) > $(BUILD)/$(1)/scan/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(BUILD)/$(1)/scan/build.log | tail -10; echo "SCAN FAIL $(1) build"; exit 1; }
	@vvp -n $(BUILD)/$(1)/scan/shift.vvp +level=$(1) +chains=$(BUILD)/$(1)/scan/chains.txt \
	  > $(BUILD)/$(1)/scan/shift.log 2>&1 || true
	@grep -E '^(SCAN|  chain)' $(BUILD)/$(1)/scan/shift.log || tail -5 $(BUILD)/$(1)/scan/shift.log
	@test "$$$$(grep -E '^SCAN (PASS|FAIL)' $(BUILD)/$(1)/scan/shift.log | tail -1)" = "SCAN PASS"
endef

$(eval $(call scan_level,qfm_bank,bank))
$(eval $(call scan_level,qfm_merge,merge))
$(eval $(call scan_level,qfm_top,top))

# -----------------------------------------------------------------------------
# Test protocol check on a bad clock
# -----------------------------------------------------------------------------

# The bank's shift is run again with clk at 1250 ps across the scan_en rise.
# The target passes only when the protocol check fails and every chain still
# passes, so that the failure comes from the check alone.
SCAN_SELFTEST_LOG := $(BUILD)/qfm_bank/scan/protocol_selftest.log

scan-protocol-selftest: scan-shift-bank
	@vvp -n $(BUILD)/qfm_bank/scan/shift.vvp +level=qfm_bank +chains=$(BUILD)/qfm_bank/scan/chains.txt \
	  +fast_scan_en > $(SCAN_SELFTEST_LOG) 2>&1 || true
	@grep -E '^SCAN' $(SCAN_SELFTEST_LOG) | sed 's/^/  /' || tail -5 $(SCAN_SELFTEST_LOG)
	@grep -q '^SCAN FAIL protocol' $(SCAN_SELFTEST_LOG) \
	  || { echo "SCAN FAIL protocol check missed a 1250 ps clock"; exit 1; }
	@! grep -E '^SCAN .* chain .* FAIL' $(SCAN_SELFTEST_LOG) > /dev/null \
	  || { echo "SCAN FAIL a chain failed in the protocol self-test"; exit 1; }
	@test "$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_SELFTEST_LOG) | tail -1)" = "SCAN FAIL" \
	  || { echo "SCAN FAIL the run passed with a protocol failure"; exit 1; }
	@echo "SCAN PASS protocol check fails on a 1250 ps clock"
