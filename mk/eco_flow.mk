# =============================================================================
# eco_flow.mk : physical ECO of the merge partition and its sign-off
# =============================================================================

# pnr.mk is read after this file, so its names are not used in the rules.
ECO_MERGE    := $(BUILD)/eco/qfm_merge
ECO_TOP      := $(BUILD)/eco/qfm_top
ECO_FLOW     := flow/eco
ECO_PNR      := flow/pnr
ECO_SDC      := constraints/qfm_merge.flow.sdc
ECO_CORNERS  := slow typical fast
ECO_FROZEN   := $(BUILD)/qfm_merge/6_final.odb
ECO_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4
ECO_LEVEL    := LEVEL=qfm_merge BUILD_DIR=$(ECO_MERGE) SDC=$(ECO_SDC)
ECO_ENV      := $(ECO_LEVEL) ECO_FROZEN_DB=$(ECO_FROZEN) ECO_NETLIST=$(ECO_MERGE)/1_synth.v
ECO_SETTINGS := $(ECO_PNR)/load.tcl $(ECO_PNR)/qfm_merge.tcl $(ECO_PNR)/qfm_merge.route.tcl \
                $(ECO_SDC) constraints/qfm_merge.common.sdc

.PHONY: eco-merge eco-top-gds eco-signoff eco-signoff-merge eco-signoff-top eco-flat-timing

# -----------------------------------------------------------------------------
# Stages on a copy of the frozen database
# -----------------------------------------------------------------------------

# As in route.mk, a stage reruns only when the hash of its inputs changes.
# The frozen 6_final.odb is read, never written.
# 1 stage, 2 output database, 3 script, 4 inputs
define eco_stage
$(ECO_MERGE)/$(1).inputs: $(4) $(ECO_FLOW)/$(3) $(ECO_SETTINGS) pnr-force
	$$(pnr_hash)

$(ECO_MERGE)/$(2): $(ECO_MERGE)/$(1).inputs
	@mkdir -p $(ECO_MERGE)/logs
	@echo "eco qfm_merge $(1)"
	@$(ECO_ENV) STAGE=$(1) $(ECO_OPENROAD) $(ECO_FLOW)/$(3) > $(ECO_MERGE)/logs/$(1).log 2>&1 \
	  || { tail -25 $(ECO_MERGE)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,eco_0_netlist,eco_0_netlist.odb,netlist.tcl,$(ECO_MERGE)/1_synth.v))
$(eval $(call eco_stage,eco_1_patch,eco_1_patch.odb,patch.tcl,\
  $(ECO_MERGE)/eco_0_netlist.odb $(ECO_FROZEN) $(ECO_FLOW)/cones.tcl))
$(eval $(call eco_stage,eco_2_place,eco_2_place.odb,place.tcl,$(ECO_MERGE)/eco_1_patch.odb))
$(eval $(call eco_stage,eco_3_route,eco_3_route.odb,route.tcl,$(ECO_MERGE)/eco_2_place.odb))
$(eval $(call eco_stage,eco_4_timing,eco_4_repair_place.odb,repair.tcl,\
  $(ECO_MERGE)/eco_3_route.odb $(ECO_FLOW)/cones.tcl $(ECO_FLOW)/extract.tcl))
$(eval $(call eco_stage,eco_4_repair,eco_4_repair.odb,route.tcl,$(ECO_MERGE)/eco_4_repair_place.odb))
$(eval $(call eco_stage,eco_5_mend,eco_5_mend.odb,mend.tcl,$(ECO_MERGE)/eco_4_repair.odb))

# The patch stage's proof, seen to fail on a bad patch: patch_fault.tcl runs
# the stage in a scratch folder with its first added cell inverted, and the
# target passes only when the stage stops with FLW-0205.
ECO_FAULT := $(BUILD)/eco/patch_fault

.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_MERGE)/eco_0_netlist.odb
	@rm -rf $(ECO_FAULT)
	@mkdir -p $(ECO_FAULT)
	cp $(ECO_MERGE)/eco_0_netlist.odb $(ECO_FAULT)/
	-@LEVEL=qfm_merge BUILD_DIR=$(ECO_FAULT) SDC=$(ECO_SDC) ECO_FROZEN_DB=$(ECO_FROZEN) \
	  ECO_NETLIST=$(ECO_MERGE)/1_synth.v STAGE=eco_1_patch \
	  $(ECO_OPENROAD) $(ECO_FLOW)/patch_fault.tcl > $(ECO_FAULT)/patch.log 2>&1
	@grep -E '^FAULT |FLW-0205' $(ECO_FAULT)/patch.log
	@grep -q '^FAULT ' $(ECO_FAULT)/patch.log && grep -q 'FLW-0205' $(ECO_FAULT)/patch.log

# The frozen finish stage fills, streams and extracts the ECO database as it
# does the frozen one, from 5_2_route.odb in its own folder.
$(ECO_MERGE)/6_final.inputs: $(ECO_MERGE)/eco_5_mend.odb $(ECO_PNR)/finish.tcl $(ECO_SETTINGS) pnr-force
	$(pnr_hash)

$(ECO_MERGE)/6_final.odb: $(ECO_MERGE)/6_final.inputs
	@echo "eco qfm_merge 6_final"
	@ln -sfn eco_5_mend.odb $(ECO_MERGE)/5_2_route.odb
	@$(ECO_LEVEL) $(ECO_OPENROAD) $(ECO_PNR)/finish.tcl \
	  > $(ECO_MERGE)/logs/6_final.log 2>&1 || { tail -25 $(ECO_MERGE)/logs/6_final.log; exit 1; }

$(ECO_MERGE)/6_final.gds: $(ECO_MERGE)/6_final.odb

# -----------------------------------------------------------------------------
# Views of the ECO partition, one corner a session
# -----------------------------------------------------------------------------

define eco_views
$(ECO_MERGE)/qfm_merge_$(1).inputs: $(ECO_MERGE)/6_final.odb $(ECO_PNR)/views.tcl $(ECO_PNR)/pin_limits.tcl \
    $(ECO_SETTINGS) pnr-force
	$$(pnr_hash)

$(ECO_MERGE)/qfm_merge_$(1).lib: $(ECO_MERGE)/qfm_merge_$(1).inputs
	@echo "eco qfm_merge views $(1)"
	@$(ECO_LEVEL) CORNER=$(1) $(ECO_OPENROAD) $(ECO_PNR)/views.tcl > $(ECO_MERGE)/logs/views_$(1).log 2>&1 \
	  || { tail -25 $(ECO_MERGE)/logs/views_$(1).log; exit 1; }
endef

$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_views,$(corner))))
$(ECO_MERGE)/qfm_merge.lef: $(ECO_MERGE)/qfm_merge_slow.lib
$(ECO_MERGE)/qfm_merge.v: $(ECO_MERGE)/qfm_merge_slow.lib

eco-merge: $(ECO_MERGE)/6_final.gds $(foreach corner,$(ECO_CORNERS),$(ECO_MERGE)/qfm_merge_$(corner).lib)

# -----------------------------------------------------------------------------
# Top GDS with the ECO partition
# -----------------------------------------------------------------------------

# The top database stays frozen. Its DEF is streamed again with the ECO
# merge partition's layout.
$(ECO_TOP)/6_final.inputs: $(BUILD)/qfm_top/6_final.gds $(BUILD)/qfm_bank/6_final.gds \
    $(ECO_MERGE)/6_final.gds $(ECO_MERGE)/qfm_merge_slow.lib $(ECO_FLOW)/top_gds.tcl pnr-force
	$(pnr_hash)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.inputs
	@mkdir -p $(ECO_TOP)/logs
	@echo "eco qfm_top GDS"
	@BUILD=$(BUILD) tclsh $(ECO_FLOW)/top_gds.tcl > $(ECO_TOP)/logs/6_final.log 2>&1 \
	  || { tail -25 $(ECO_TOP)/logs/6_final.log; exit 1; }

eco-top-gds: $(ECO_TOP)/6_final.gds

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Each run goes to BUILD/signoff/NAME, where the top's levels check and the
# flat timing read it. The ECO bench runs on the patched copies that
# eco.mk and eco_bench.mk make. Every part runs even when another fails,
# and the target fails unless both runs say SIGNOFF PASS and flat timing
# passes.
ECO_SIGNOFF := $(BUILD)/signoff

eco-signoff-merge: eco-merge eco-rtl $(ECO_BENCH_STAMP)
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/qfm_merge_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(ECO_SIGNOFF)/qfm_merge_eco \
	  -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/qfm_merge_eco.log

eco-signoff-top: eco-merge eco-top-gds eco-rtl $(ECO_BENCH_STAMP)
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/qfm_top_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(ECO_SIGNOFF)/qfm_top_eco \
	  -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/qfm_top_eco.log

# Flat timing of the frozen top and bank with the ECO merge partition is the
# frozen target with the ECO runs as its levels.
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing TARGETS_OUT=$(BUILD)/targets/eco \
	  TARGETS_LEVELS="qfm_top=$(ECO_SIGNOFF)/qfm_top_eco qfm_bank=$(ECO_SIGNOFF)/qfm_bank \
	  qfm_merge=$(ECO_SIGNOFF)/qfm_merge_eco"

eco-signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	$(MAKE) --no-print-directory eco-signoff-merge || status=1; \
	$(MAKE) --no-print-directory eco-signoff-top || status=1; \
	$(MAKE) --no-print-directory eco-flat-timing 2>&1 | tee $(SIGNOFF_LOGS)/eco_flat.log || status=1; \
	for name in qfm_merge_eco qfm_top_eco; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
