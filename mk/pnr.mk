# =============================================================================
# pnr.mk : floorplan, power grid and placement stages per level
# =============================================================================

PNR_DIR      := flow/pnr
PNR_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
PNR_LEVELS   := qfm_bank qfm_merge qfm_top

PNR_SDC_qfm_bank  ?= constraints/qfm_bank.flow.sdc
PNR_SDC_qfm_merge ?= constraints/qfm_merge.flow.sdc
PNR_SDC_qfm_top   ?= constraints/qfm_top.flow.sdc
PNR_SCAN          := flow/scan/scan.tcl

# Timing views of the partitions, read by every stage of the top
PNR_CORNERS := slow typical fast
PNR_VIEWS := $(foreach partition,qfm_bank qfm_merge,$(BUILD)/$(partition)/$(partition).lef \
  $(foreach corner,$(PNR_CORNERS),$(BUILD)/$(partition)/$(partition)_$(corner).lib))

.PHONY: pnr-force

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes. The hash file is
# rewritten only when its content differs, so its date moves with content.
define pnr_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# 1 level, 2 stage, 3 input file, 4 script, 5 further inputs
define pnr_stage
$(BUILD)/$(1)/$(2).inputs: $(3) $(PNR_DIR)/$(4) $(PNR_DIR)/load.tcl $(PNR_DIR)/$(1).tcl \
    $(PNR_SDC_$(1)) constraints/$(1).common.sdc $(5) pnr-force
	$$(pnr_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "pnr $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(PNR_SDC_$(1)) $(PNR_OPENROAD) $(PNR_DIR)/$(4) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define pnr_level
$(call pnr_stage,$(1),2_1_floorplan,$(BUILD)/$(1)/1_synth.v,floorplan.tcl,$(PNR_SCAN) $(2))
$(call pnr_stage,$(1),2_2_macros,$(BUILD)/$(1)/2_1_floorplan.odb,macros.tcl,$(2))
$(call pnr_stage,$(1),2_3_pdn,$(BUILD)/$(1)/2_2_macros.odb,pdn.tcl,$(2))
$(call pnr_stage,$(1),3_1_gplace,$(BUILD)/$(1)/2_3_pdn.odb,global_place.tcl,$(2))
$(call pnr_stage,$(1),3_2_scan,$(BUILD)/$(1)/3_1_gplace.odb,scan.tcl,$(PNR_SCAN) $(2))
$(call pnr_stage,$(1),3_3_repair,$(BUILD)/$(1)/3_2_scan.odb,repair.tcl,$(2))
$(call pnr_stage,$(1),3_4_dplace,$(BUILD)/$(1)/3_3_repair.odb,detail_place.tcl,$(2))
endef

$(eval $(call pnr_level,qfm_bank))
$(eval $(call pnr_level,qfm_merge))
$(eval $(call pnr_level,qfm_top,$(PNR_VIEWS)))

# -----------------------------------------------------------------------------
# Partition views for the top from the routed database, one corner a session
# -----------------------------------------------------------------------------

define pnr_views
$(BUILD)/$(1)/$(1)_$(2).inputs: $(BUILD)/$(1)/6_final.odb $(PNR_DIR)/views.tcl $(PNR_DIR)/pin_limits.tcl \
    $(PNR_DIR)/load.tcl $(PNR_DIR)/$(1).tcl $(PNR_SDC_$(1)) constraints/$(1).common.sdc pnr-force
	$$(pnr_hash)

$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).inputs
	@echo "pnr $(1) views $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(PNR_SDC_$(1)) CORNER=$(2) $(PNR_OPENROAD) \
	  $(PNR_DIR)/views.tcl > $(BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

# The top's own views are for chip integration and read the partitions'.
$(foreach level,$(PNR_LEVELS),$(foreach corner,$(PNR_CORNERS),\
  $(eval $(call pnr_views,$(level),$(corner)))))

$(foreach level,$(PNR_LEVELS),$(eval $(BUILD)/$(level)/$(level).lef: $(BUILD)/$(level)/$(level)_slow.lib))
$(foreach level,$(PNR_LEVELS),$(eval $(BUILD)/$(level)/$(level).v: $(BUILD)/$(level)/$(level)_slow.lib))
$(foreach corner,$(PNR_CORNERS),$(eval $(BUILD)/qfm_top/qfm_top_$(corner).inputs: $(PNR_VIEWS)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

PNR_TARGETS := floorplan:2_1_floorplan macros:2_2_macros pdn:2_3_pdn gplace:3_1_gplace \
               scan:3_2_scan repair:3_3_repair place:3_4_dplace

define pnr_target
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/qfm_$(2)/$(3).odb
endef

$(foreach level,bank merge top,$(foreach target,$(PNR_TARGETS),\
  $(eval $(call pnr_target,$(word 1,$(subst :, ,$(target))),$(level),$(word 2,$(subst :, ,$(target)))))))

.PHONY: views-bank views-merge views-top
views-bank: $(foreach corner,$(PNR_CORNERS),$(BUILD)/qfm_bank/qfm_bank_$(corner).lib)
views-merge: $(foreach corner,$(PNR_CORNERS),$(BUILD)/qfm_merge/qfm_merge_$(corner).lib)
views-top: $(foreach corner,$(PNR_CORNERS),$(BUILD)/qfm_top/qfm_top_$(corner).lib)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Global placement and scan stitching of the bank. The stages stop on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal or
# overlapping macro and an unconnected supply pin.
.PHONY: ci-place-bank check-floorplan-merge check-floorplan-top
ci-place-bank: $(BUILD)/qfm_bank/3_2_scan.odb

check-floorplan-bank: export LEVEL     := qfm_bank
check-floorplan-bank: export BUILD_DIR := $(BUILD)/qfm_bank
check-floorplan-bank: export CHECK_DB  := 3_2_scan.odb

check-floorplan-merge: $(BUILD)/qfm_merge/3_2_scan.odb
	LEVEL=qfm_merge BUILD_DIR=$(BUILD)/qfm_merge CHECK_DB=3_2_scan.odb \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/qfm_top/3_4_dplace.odb
	LEVEL=qfm_top BUILD_DIR=$(BUILD)/qfm_top CHECK_DB=3_4_dplace.odb \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The bank's scan database with its core 4% taller, about two points under
# the target, must fail the utilization item.
FLOORPLAN_SELFTEST := $(BUILD)/floorplan_selftest
.PHONY: check-floorplan-selftest
check-floorplan-selftest: ci-place-bank
	@mkdir -p $(FLOORPLAN_SELFTEST)
	SELFTEST_KIND=utilization_band SELFTEST_BASE=$(BUILD)/qfm_bank/3_2_scan.odb \
	  SELFTEST_OUT=$(FLOORPLAN_SELFTEST)/utilization_band.odb \
	  openroad -exit -no_splash -threads $(THREADS) scripts/targets/selftest.tcl > $(FLOORPLAN_SELFTEST)/doctor.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_SELFTEST)/doctor.log; exit 1; }
	@status=0; \
	LEVEL=qfm_bank BUILD_DIR=$(FLOORPLAN_SELFTEST) CHECK_DB=utilization_band.odb \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_SELFTEST)/check.log 2>&1 || status=$$?; \
	grep '^FAIL utilization' $(FLOORPLAN_SELFTEST)/check.log || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL utilization' $(FLOORPLAN_SELFTEST)/check.log; then \
	  echo "floorplan self-test: PASS (the doctored bank fails utilization)"; \
	else \
	  echo "floorplan self-test: FAIL (exit $$status, no utilization failure)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Outline at the planned utilization, for RTL freeze
# -----------------------------------------------------------------------------

.PHONY: outline
outline: $(BUILD)/qfm_bank/1_synth.v $(BUILD)/qfm_merge/1_synth.v
	BUILD=$(BUILD) openroad -exit -no_splash $(PNR_DIR)/outline.tcl | grep -v '^\[INFO'
