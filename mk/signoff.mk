# =============================================================================
# signoff.mk : full sign-off runs and hand-off views
# =============================================================================

SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-bank signoff-merge signoff-top signoff-own handoff

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# Each level runs into its default folder, build/signoff/NAME, where the
# top's levels check reads the partitions' whole runs.
define signoff_level
signoff-$(1): gds-$(1)
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/qfm_$(1).toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/qfm_$(1).log
endef

$(foreach level,bank merge top,$(eval $(call signoff_level,$(level))))

signoff-top: signoff-bank signoff-merge

# -----------------------------------------------------------------------------
# Own checks on the final databases
# -----------------------------------------------------------------------------

signoff-own: gds-bank gds-merge gds-top
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-shift
	$(MAKE) --no-print-directory targets flat-timing

# -----------------------------------------------------------------------------
# Everything from a clean checkout
# -----------------------------------------------------------------------------

# Every part runs even when another fails, and the verdicts are listed at
# the end. The target fails unless each level says SIGNOFF PASS and the own
# checks pass.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-own 2>&1 | tee $(SIGNOFF_LOGS)/own.log || status=1; \
	for level in qfm_bank qfm_merge qfm_top; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -1); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, abstract LEF, Liberty at each corner, netlist, extracted SPEF and the
# constraints of each level, in build/handoff/LEVEL. The constraints read
# the sign-off command's SDC helpers (/opt/signoff/sdc.tcl).
HANDOFF := $(BUILD)/handoff

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): gds-$(1) views-$(1)
	@mkdir -p $(HANDOFF)/qfm_$(1)
	cp $(BUILD)/qfm_$(1)/6_final.gds $(HANDOFF)/qfm_$(1)/qfm_$(1).gds
	cp $(BUILD)/qfm_$(1)/6_final.spef $(HANDOFF)/qfm_$(1)/qfm_$(1).spef
	cp $(BUILD)/qfm_$(1)/qfm_$(1).lef $(BUILD)/qfm_$(1)/qfm_$(1).v $(HANDOFF)/qfm_$(1)/
	cp $(foreach corner,$(PNR_CORNERS),$(BUILD)/qfm_$(1)/qfm_$(1)_$(corner).lib) $(HANDOFF)/qfm_$(1)/
	cp constraints/qfm_$(1).common.sdc constraints/qfm_$(1).func.sdc constraints/qfm_$(1).shift.sdc \
	  $(HANDOFF)/qfm_$(1)/
endef

$(foreach level,bank merge top,$(eval $(call handoff_level,$(level))))

handoff: handoff-bank handoff-merge handoff-top

# -----------------------------------------------------------------------------
# Routed layout pictures for the documents
# -----------------------------------------------------------------------------

# doc/images/LEVEL_routed.png are generated here and committed.
.PHONY: pictures
pictures: $(foreach level,bank merge top,doc/images/qfm_$(level)_routed.png)

doc/images/qfm_%_routed.png: $(BUILD)/qfm_%/6_final.odb scripts/layout_picture.tcl
	LEVEL=qfm_$* BUILD_DIR=$(BUILD)/qfm_$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD)/qfm_$*/logs/picture.log 2>&1
