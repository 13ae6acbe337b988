# =============================================================================
# route.mk : clock tree, routing and GDS stages of every level
# =============================================================================

ROUTE_THREADS  := 4
ROUTE_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(ROUTE_THREADS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# As in pnr.mk, a stage reruns only when the hash of its inputs changes.
# 1 level, 2 stage, 3 input database, 4 script, 5 further inputs
define route_stage
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3) $(PNR_DIR)/$(4) $(PNR_DIR)/load.tcl $(PNR_DIR)/$(1).tcl \
    $(PNR_DIR)/$(1).route.tcl $(PNR_SDC_$(1)) constraints/$(1).common.sdc $(5) pnr-force
	$$(pnr_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "route $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(PNR_SDC_$(1)) STAGE=$(2) $(ROUTE_OPENROAD) $(PNR_DIR)/$(4) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -25 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define route_level
$(call route_stage,$(1),4_1_cts,3_4_dplace.odb,cts.tcl)
$(call route_stage,$(1),5_1_groute,4_1_cts.odb,route.tcl)
$(call route_stage,$(1),5_2_route,5_1_groute.odb,route.tcl)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb
endef

$(foreach partition,qfm_bank qfm_merge,$(eval $(call route_level,$(partition))))

# The bank repairs slew and hold on its routed database (qfm_bank.eco.tcl)
BANK_ECO := $(PNR_DIR)/qfm_bank.eco.tcl
$(eval $(call route_stage,qfm_bank,5_3_eco,5_2_route.odb,routed_repair.tcl,$(BANK_ECO)))
$(eval $(call route_stage,qfm_bank,6_final,5_3_eco.odb,finish.tcl,$(BANK_ECO)))
$(eval $(call route_stage,qfm_merge,6_final,5_2_route.odb,finish.tcl))

# The top reads the partitions' views at every stage and merges their GDS at
# the last. It builds its clock trees with a script of its own, and repairs
# slew on the routed database in a stage of its own, which the finish reads.
ROUTE_PARTITIONS := $(PNR_VIEWS) $(BUILD)/qfm_bank/6_final.gds $(BUILD)/qfm_merge/6_final.gds

$(eval $(call route_stage,qfm_top,4_1_cts,3_4_dplace.odb,top_cts.tcl,$(ROUTE_PARTITIONS)))
$(eval $(call route_stage,qfm_top,5_1_groute,4_1_cts.odb,route.tcl,$(ROUTE_PARTITIONS)))
$(eval $(call route_stage,qfm_top,5_2_route,5_1_groute.odb,route.tcl,$(ROUTE_PARTITIONS)))
TOP_ECO := $(PNR_DIR)/qfm_top.eco.tcl
$(eval $(call route_stage,qfm_top,5_3_eco,5_2_route.odb,routed_repair.tcl,$(ROUTE_PARTITIONS) $(TOP_ECO)))
$(eval $(call route_stage,qfm_top,6_final,5_3_eco.odb,finish.tcl,$(ROUTE_PARTITIONS) $(TOP_ECO)))
$(BUILD)/qfm_top/6_final.gds: $(BUILD)/qfm_top/6_final.odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: cts-bank route-bank eco-bank gds-bank cts-merge route-merge gds-merge cts-top route-top eco-top gds-top
cts-bank:    $(BUILD)/qfm_bank/4_1_cts.odb
route-bank:  $(BUILD)/qfm_bank/5_2_route.odb
eco-bank:    $(BUILD)/qfm_bank/5_3_eco.odb
gds-bank:    $(BUILD)/qfm_bank/6_final.gds
cts-merge:   $(BUILD)/qfm_merge/4_1_cts.odb
route-merge: $(BUILD)/qfm_merge/5_2_route.odb
gds-merge:   $(BUILD)/qfm_merge/6_final.gds
cts-top:     $(BUILD)/qfm_top/4_1_cts.odb
route-top:   $(BUILD)/qfm_top/5_2_route.odb
eco-top:     $(BUILD)/qfm_top/5_3_eco.odb
gds-top:     $(BUILD)/qfm_top/6_final.gds
