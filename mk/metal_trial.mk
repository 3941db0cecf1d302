# Metal trial on the top's final database

# The trial changes the revision field and moves one decode gate of the
# slave onto a spare, in metal alone, on a copy of the top's filled
# database. It reads that database as it stands: the absolute paths match
# no stage rule, so the trial never rebuilds the top.
METAL_SOURCE := $(abspath $(BUILD_ROOT)/louvar_cpr/fill)
METAL_OUT := $(BUILD_ROOT)/metal_trial
METAL_START := $(METAL_OUT)/start/fill.odb
METAL_FLOW := flow/metal_trial
METAL_FINAL := $(METAL_OUT)/route/route
METAL_GDS := $(METAL_OUT)/gds/louvar_cpr.gds
METAL_REVISION := 0x02
METAL_OLD_REVISION := 0x01
METAL_SIGNOFF := signoff/louvar_cpr_metal_trial.toml
export METAL_REVISION

.PHONY: metal-trial metal-trial-level metal-trial-build metal-trial-frozen metal-trial-slack

# A goal of the trial runs with the top's settings. The whole trial is one
# make, so that the layout, its sign-off and its proof come from the same
# start while the top's folder may be built again.
METAL_GOAL ?= metal-trial-build

metal-trial:
	+@$(MAKE) --no-print-directory metal-trial-level \
	  METAL_GOAL="metal-trial-build metal-trial-frozen metal-trial-equiv"

metal-trial-level:
	+@$(MAKE) --no-print-directory $(METAL_GOAL) LEVEL=louvar_cpr

# sign-off of the trial
# frozen holds the base layers, pins and outline against the start's DEF.
metal-trial-frozen:
	signoff run $(METAL_SIGNOFF) --only frozen --out $(METAL_OUT)/signoff_frozen

metal-trial-slack:
	signoff run $(METAL_SIGNOFF) --only slack --out $(METAL_OUT)/signoff_slack

ifeq ($(LEVEL),louvar_cpr)

# start
# The copy keeps the database and DEF that the trial and frozen read
# together, while the top's own folder may be built again.
$(METAL_OUT)/start/inputs.sha: FORCE $(METAL_SOURCE)/fill.odb $(METAL_SOURCE)/fill.def
	$(write_digest)

$(METAL_START): $(METAL_OUT)/start/inputs.sha
	@echo "metal trial: start from $(METAL_SOURCE)"
	@cp $(METAL_SOURCE)/fill.odb $(METAL_SOURCE)/fill.def $(METAL_SOURCE)/timing.rpt $(METAL_SOURCE)/routing.txt \
	  $(METAL_OUT)/start/

# edit and route
# One session: the incremental global route starts ahead of the edit,
# so that it sees every reconnected pin.
METAL_SCRIPTS := flow/common/metal_edit.tcl $(METAL_FLOW)/edit.tcl $(METAL_FLOW)/route.tcl flow/common/route_report.tcl

$(METAL_OUT)/route/inputs.sha: private DIGEST_SETTINGS += REVISION=$(METAL_REVISION)
$(METAL_OUT)/route/inputs.sha: FORCE $(METAL_START) $(METAL_SCRIPTS) $(RUN_STAGE) $(SDC_FUNC) $(COMMON_INPUTS)
	$(write_digest)

$(METAL_FINAL).odb: $(METAL_OUT)/route/inputs.sha
	@echo "metal trial: edit and route, revision $(METAL_REVISION)"
	@STAGE=route STAGE_INPUT=$(METAL_START) STAGE_OUTPUT=$@ STAGE_SCRIPTS="$(filter-out flow/common/metal_edit.tcl,$(METAL_SCRIPTS))" STAGE_CORNERS="ss ff" \
	  STAGE_SDC=$(SDC_FUNC) STAGE_HOOK=$(PNR_HOOK) STAGE_WIRES=extracted CLOCK_TREE_BUILT=1 \
	  $(call pnr_with,$(ROUTE_THREADS)) $(PNR_LOG) $(METAL_OUT)/route/route.log flow/common/run_stage.tcl \
	  > $(METAL_OUT)/route/stdout.log 2>&1 || { tail -40 $(METAL_OUT)/route/route.log; exit 1; }
	@test -s $@
	@cat $(METAL_OUT)/route/changes.txt
	@head -6 $(METAL_OUT)/route/timing.rpt

$(METAL_FINAL).v $(METAL_FINAL).def: $(METAL_FINAL).odb

# GDS, merged as the top's
$(METAL_OUT)/gds/inputs.sha: FORCE $(METAL_FINAL).odb flow/common/merge_gds.py $(MACRO_GDS) $(COMMON_INPUTS)
	$(write_digest)

$(METAL_GDS): $(METAL_OUT)/gds/inputs.sha
	@echo "gds: $(TOP) after the metal trial"
	@GDS_DEF=$(METAL_FINAL).def GDS_FILE=$@ GDS_TECH=$(LAYER_TECH) GDS_LEFS="$(LEFS)" \
	  GDS_CELLS="$(CELL_GDS) $(MACRO_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/merge_gds.py > $(METAL_OUT)/gds/merge.log 2>&1 || { tail -20 $(METAL_OUT)/gds/merge.log; exit 1; }
	@tail -3 $(METAL_OUT)/gds/merge.log

metal-trial-build: $(METAL_GDS)
metal-trial-frozen metal-trial-slack: $(METAL_GDS)

include tools/metal_trial.mk

endif
