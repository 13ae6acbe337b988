# =============================================================================
# signoff.mk : full sign-off runs and hand-off views
# =============================================================================

SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= 4
SIGNOFF_FLAGS    ?= --release
SIGNOFF_LOGS     := $(BUILD)/signoff_logs

.PHONY: signoff signoff-bank signoff-merge signoff-top signoff-own handoff

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# Each level runs into its default folder, build/signoff/NAME, where the
# top's levels check reads the partitions' whole runs.
define signoff_level
signoff-$(1): gds-$(1)
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/qfm_$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/qfm_$(1).log
endef

$(foreach level,bank merge top,$(eval $(call signoff_level,$(level))))

signoff-top: signoff-bank signoff-merge

# -----------------------------------------------------------------------------
# Own checks on the final databases
# -----------------------------------------------------------------------------

signoff-own: gds-bank gds-merge gds-top
	$(MAKE) --no-print-directory xcheck xcheck-eco
	$(MAKE) --no-print-directory check-view-limits
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-shift
	$(MAKE) --no-print-directory -j 3 chip-scan chip-scan-eco chip-scan-fault
	$(MAKE) --no-print-directory check-floorplan-merge check-floorplan-top
	$(MAKE) --no-print-directory targets flat-timing

# Every view that the flow wrote, the ECO partition's too
.PHONY: check-view-limits
check-view-limits: views-bank views-merge views-top eco-merge
	$(call view_limits,$(BUILD)/qfm_bank,qfm_bank,$(BUILD)/qfm_bank/6_final.spef)
	$(call view_limits,$(BUILD)/qfm_merge,qfm_merge,$(BUILD)/qfm_merge/6_final.spef)
	$(call view_limits,$(BUILD)/eco/qfm_merge,qfm_merge,$(BUILD)/eco/qfm_merge/6_final.spef)
	$(call view_limits,$(BUILD)/qfm_top,qfm_top,$(BUILD)/qfm_top/6_final.spef,$(BUILD)/qfm_bank/qfm_bank $(BUILD)/qfm_merge/qfm_merge)

# The top's partition pins against their views' limits, as the flow loads
# the routed top (report_pin_limits.tcl), at SS
.PHONY: pin-limits-top
pin-limits-top: views-top
	LEVEL=qfm_top BUILD_DIR=$(BUILD)/qfm_top SDC=$(PNR_SDC_qfm_top) CORNER=slow \
	  openroad -exit -no_splash -threads $(THREADS) scripts/report_pin_limits.tcl \
	  > $(BUILD)/qfm_top/reports/pin_limits_slow.rpt 2>&1
	grep '^PIN LIMITS REPORTED' $(BUILD)/qfm_top/reports/pin_limits_slow.rpt

# Self-test on the small view in tests/view_limits: it passes as written,
# and fails with one limit removed and with one limit changed.
VIEW_LIMITS_TEST := $(BUILD)/view_limits_test
.PHONY: view-limits-selftest
view-limits-selftest:
	@rm -rf $(VIEW_LIMITS_TEST) && mkdir -p $(VIEW_LIMITS_TEST)
	$(LIMITS_CHECK) --corner slow --view tests/view_limits/tiny_slow.lib \
	  --netlist tests/view_limits/tiny.v --spef tests/view_limits/tiny.spef
	@set -e; for case in missing changed; do mkdir -p $(VIEW_LIMITS_TEST)/$$case; done; \
	sed '/max_capacitance : 45.0735;/d' tests/view_limits/tiny_slow.lib > $(VIEW_LIMITS_TEST)/missing/tiny_slow.lib; \
	sed 's/max_capacitance : 45.0735;/max_capacitance : 46.0800;/' tests/view_limits/tiny_slow.lib > $(VIEW_LIMITS_TEST)/changed/tiny_slow.lib; \
	for case in missing changed; do \
	  if $(LIMITS_CHECK) --corner slow --view $(VIEW_LIMITS_TEST)/$$case/tiny_slow.lib \
	      --netlist tests/view_limits/tiny.v --spef tests/view_limits/tiny.spef > $(VIEW_LIMITS_TEST)/$$case.log; then \
	    echo "view-limits self-test: the $$case limit passed"; exit 1; fi; \
	  grep '^VIEW LIMIT FAIL' $(VIEW_LIMITS_TEST)/$$case.log || { echo "no FAIL line for $$case"; exit 1; }; \
	done; \
	echo "view-limits self-test: PASS"

# -----------------------------------------------------------------------------
# Everything from a clean checkout
# -----------------------------------------------------------------------------

# Every part runs even when another fails, and the verdicts are listed at
# the end. The levels and the ECO build side by side, SIGNOFF_PARALLEL at a
# time; the own checks and the hand-off views follow. The target fails
# unless each configuration says SIGNOFF PASS, the own checks pass and every
# view is written.
SIGNOFF_NAMES := qfm_bank qfm_merge qfm_top qfm_merge_eco qfm_top_eco

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-top eco-signoff-merge eco-signoff-top \
	  || status=1; \
	$(MAKE) --no-print-directory -k signoff-own eco-flat-timing handoff 2>&1 | tee $(SIGNOFF_LOGS)/own.log \
	  || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The ECO top's levels check reads the whole runs of the bank and of the ECO
# merge partition.
eco-signoff-top: signoff-bank eco-signoff-merge

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Every level of the frozen design goes to build/handoff/LEVEL, and the merge
# partition after the ECO to build/handoff/eco/qfm_merge. The kit has one RC
# rule set, so the one extracted SPEF serves every corner. The folders are
# written afresh on each run.
HANDOFF          := $(BUILD)/handoff
HANDOFF_MODES    := func shift
HANDOFF_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Pin limits of a level's views at every corner (check_view_limits.py)
# 1 folder, 2 level, 3 SPEF, 4 partition views without their corner (top)
LIMITS_CHECK := python3 scripts/check_view_limits.py
define view_limits
@for corner in $(PNR_CORNERS); do \
  $(LIMITS_CHECK) --corner $$corner --view $(1)/$(2)_$$corner.lib --netlist $(1)/$(2).v --spef $(3) \
    $(foreach view,$(4),--macro-view $(view)_$$corner.lib) || exit 1; \
done
endef

# The mode constraints compute their delays in Tcl from the layout and
# source the sign-off command's helper, so each mode is read on the final
# netlist and written out as plain SDC. The budget table is read from those.
# 1 level, 2 folder of its views, 3 hand-off folder
define handoff_views
@rm -rf $(3)
@mkdir -p $(3) $(2)/logs
cp $(2)/6_final.gds $(3)/$(1).gds
cp $(2)/6_final.spef $(3)/$(1).spef
cp $(2)/$(1).lef $(2)/$(1).v $(3)/
cp $(foreach corner,$(PNR_CORNERS),$(2)/$(1)_$(corner).lib) $(3)/
@for mode in $(HANDOFF_MODES); do \
  echo "handoff $(1) $$mode constraints"; \
  LEVEL=$(1) BUILD_DIR=$(2) SDC=constraints/$(1).$$mode.sdc HANDOFF_SDC=$(3)/$(1).$$mode.sdc \
    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(2)/logs/handoff_$$mode.log 2>&1 \
    || { tail -25 $(2)/logs/handoff_$$mode.log; exit 1; }; \
done
tclsh scripts/port_budgets.tcl $(3)/$(1).budgets.txt $(foreach mode,$(HANDOFF_MODES),$(3)/$(1).$(mode).sdc)
$(call view_limits,$(3),$(1),$(3)/$(1).spef,$(4))
endef

.PHONY: handoff-bank handoff-merge handoff-top handoff-eco

handoff-bank: gds-bank views-bank
	$(call handoff_views,qfm_bank,$(BUILD)/qfm_bank,$(HANDOFF)/qfm_bank)

handoff-merge: gds-merge views-merge
	$(call handoff_views,qfm_merge,$(BUILD)/qfm_merge,$(HANDOFF)/qfm_merge)

handoff-top: gds-top views-top handoff-bank handoff-merge
	$(call handoff_views,qfm_top,$(BUILD)/qfm_top,$(HANDOFF)/qfm_top,$(HANDOFF)/qfm_bank/qfm_bank $(HANDOFF)/qfm_merge/qfm_merge)

# eco-merge builds the ECO database and its views in build/eco/qfm_merge,
# eco-top-gds the top's GDS with the ECO partition in build/eco/qfm_top. The
# routed ECO database goes with the views, as ODB and as the DEF that the
# finish stage streamed.
handoff-eco: eco-merge eco-top-gds
	$(call handoff_views,qfm_merge,$(BUILD)/eco/qfm_merge,$(HANDOFF)/eco/qfm_merge)
	cp $(BUILD)/eco/qfm_merge/6_final.odb $(HANDOFF)/eco/qfm_merge/qfm_merge.odb
	cp $(BUILD)/eco/qfm_merge/stream/6_final.def $(HANDOFF)/eco/qfm_merge/qfm_merge.def
	@rm -rf $(HANDOFF)/eco/qfm_top
	@mkdir -p $(HANDOFF)/eco/qfm_top
	cp $(BUILD)/eco/qfm_top/6_final.gds $(HANDOFF)/eco/qfm_top/qfm_top.gds

handoff: handoff-bank handoff-merge handoff-top handoff-eco

# -----------------------------------------------------------------------------
# Routed layout pictures for the documents
# -----------------------------------------------------------------------------

# doc/images/LEVEL_routed.png are generated here and committed.
.PHONY: pictures
pictures: $(foreach level,bank merge top,doc/images/qfm_$(level)_routed.png)

doc/images/qfm_%_routed.png: $(BUILD)/qfm_%/6_final.odb scripts/layout_picture.tcl
	LEVEL=qfm_$* BUILD_DIR=$(BUILD)/qfm_$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD)/qfm_$*/logs/picture.log 2>&1
