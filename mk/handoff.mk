# Hand-off views

# make handoff gathers the views of both levels into HANDOFF_DIR with a
# manifest. It starts no layout stage: the views come from each level's
# filled database, GDS and netlist as they stand, and a missing one stops
# it. The views that it writes itself are made again only when the
# content of their inputs changes.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(OUT)/handoff
FINAL_STAGE ?= fill
FINAL_DB := $(OUT)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
FINAL_NETLIST := $(OUT)/$(FINAL_STAGE)/$(FINAL_STAGE).v
SPEF_CORNERS := ss ff tt

# A level that a parent places hands off the LEF and Liberty of its own
# abstract stage, which the parent was built with. The others get theirs
# from the filled database, at SS and FF.
PLACED_LEVELS := cpr_tile

ifneq ($(filter $(LEVEL),$(PLACED_LEVELS)),)
VIEW_DIR := $(OUT)/abstract
VIEW_DB := $(ABSTRACT_DB)
VIEW_CORNERS := ss tt ff
else
VIEW_DIR := $(HANDOFF_WORK)/views
VIEW_DB := $(FINAL_DB)
VIEW_CORNERS := ss ff
endif
VIEW_LEF := $(VIEW_DIR)/$(TOP).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SDC := $(VIEW_DIR)/$(basename $(notdir $(SDC_FUNC))).views.sdc

.PHONY: handoff handoff-all handoff-selftest handoff-level handoff-spef check-tile-models check-tile-models-selftest

# The digest names its files in the recipe rather than as prerequisites,
# so that make never looks at the rules of the layout stages behind them.
define handoff_digest
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "handoff: no $$file, build it first"; exit 1; }; done
	@{ sha256sum $(1); echo '$(DIGEST_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# parasitics
SPEF_DIR := $(HANDOFF_WORK)/spef
SPEF_FILES := $(foreach corner,$(SPEF_CORNERS),$(SPEF_DIR)/$(TOP)_$(corner).spef)

$(SPEF_DIR)/inputs.sha: FORCE
	$(call handoff_digest,$(FINAL_DB) flow/common/write_spef.tcl $(LEFS))

$(SPEF_FILES) &: $(SPEF_DIR)/inputs.sha
	@echo "parasitics: $(TOP)"
	@rm -f $(SPEF_FILES)
	@STAGE_INPUT=$(FINAL_DB) SPEF_DIR=$(SPEF_DIR) SPEF_CORNERS="$(SPEF_CORNERS)" \
	  $(PNR) $(PNR_LOG) $(SPEF_DIR)/write_spef.log flow/common/write_spef.tcl \
	  > $(SPEF_DIR)/stdout.log 2>&1 || { tail -20 $(SPEF_DIR)/write_spef.log; exit 1; }
	@for file in $(SPEF_FILES); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

handoff-spef: $(SPEF_FILES)

# Layout and timing views of a level that no parent places, one corner
# per session. The abstract script writes the LEF in the SS session.
ifeq ($(filter $(LEVEL),$(PLACED_LEVELS)),)
$(VIEW_DIR)/inputs.sha: FORCE
	$(call handoff_digest,$(FINAL_DB) $(ABSTRACT_SCRIPT) flow/common/open_design.tcl flow/common/stage_wires.tcl \
	  $(SDC_FUNC) $(LEFS) $(LIBS_SS) $(LIBS_FF))

$(VIEW_LEF) $(VIEW_LIBS) &: $(VIEW_DIR)/inputs.sha
	@echo "layout and timing views: $(TOP)"
	@rm -f $(VIEW_LEF) $(VIEW_LIBS)
	@for corner in $(VIEW_CORNERS); do \
	  STAGE=abstract STAGE_INPUT=$(FINAL_DB) STAGE_CORNERS=$$corner STAGE_SDC=$(SDC_FUNC) ABSTRACT_DIR=$(VIEW_DIR) \
	    STAGE_WIRES=extracted CLOCK_TREE_BUILT=1 \
	    $(PNR) $(PNR_LOG) $(VIEW_DIR)/$$corner.log $(ABSTRACT_SCRIPT) \
	    > $(VIEW_DIR)/stdout_$$corner.log 2>&1 || { tail -30 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	@for file in $(VIEW_LEF) $(VIEW_LIBS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
endif

# The list of a level's views and of the checks on them, which the
# gathering script reads. Each view line gives kind, name in the hand-off
# and source. A fresh line names a stage digest that must hold the file's
# present content, so that no view is older than what it was built from.
HANDOFF_LIST := $(HANDOFF_WORK)/views.txt
BLOCK_LEVELS := $(BLACKBOXES)

handoff_views = \
  database|$(FINAL_DB) \
  view|gds|gds/$(TOP).gds|$(GDS_FILE) \
  view|verilog|verilog/$(TOP).v|$(FINAL_NETLIST) \
  view|lef|lef/$(TOP).lef|$(VIEW_LEF) \
  $(foreach corner,$(VIEW_CORNERS),view|lib|lib/$(TOP)_$(corner).lib|$(VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),view|spef|spef/$(TOP)_$(corner).spef|$(SPEF_DIR)/$(TOP)_$(corner).spef) \
  view|sdc|sdc/$(notdir $(SDC_FUNC))|$(SDC_FUNC) \
  view|sdc|sdc/$(notdir $(SDC_SHIFT))|$(SDC_SHIFT) \
  $(foreach corner,$(VIEW_CORNERS),liberty|lib/$(TOP)_$(corner).lib|$(TOP)|$(corner)|$(notdir $(VIEW_DB))) \
  views_sdc|$(VIEW_SDC) \
  fresh|$(dir $(GDS_FILE))inputs.sha|$(FINAL_DB) \
  $(foreach file,$(MACRO_GDS),fresh|$(dir $(GDS_FILE))inputs.sha|$(file)) \
  $(foreach file,$(sort $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF)),fresh|$(OUT)/$(FINAL_STAGE)/inputs.sha|$(file)) \
  $(if $(filter $(LEVEL),$(PLACED_LEVELS)),fresh|$(OUT)/abstract/inputs.sha|$(ABSTRACT_DB)) \
  $(foreach block,$(BLOCK_LEVELS),flat|verilog/$(TOP)_flat.v|$(FINAL_NETLIST)|$(BUILD_ROOT)/$(block)/fill/fill.v) \
  $(foreach block,$(BLOCK_LEVELS),gds_block|gds/$(TOP).gds|$(TOP)|gds/$(block).gds|$(block)|verilog/$(TOP).v) \
  $(foreach cell,$(GDS_ALLOW_EMPTY),gds_empty|gds/$(TOP).gds|$(cell)) \
  $(foreach lef,$(LEFS),cells|$(lef))

handoff-level: $(SPEF_FILES) $(if $(filter $(LEVEL),$(PLACED_LEVELS)),,$(VIEW_LEF) $(VIEW_LIBS))
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_LIST).new
	@echo "level $(LEVEL) $(TOP)" > $(HANDOFF_LIST).new
	@$(foreach line,$(handoff_views),echo '$(subst |, ,$(line))' >> $(HANDOFF_LIST).new;)
	@mv $(HANDOFF_LIST).new $(HANDOFF_LIST)
	@echo "handoff: $(LEVEL) views listed in $(HANDOFF_LIST)"

# The manifest names the revision that INFO[31:24] reads, which the
# revision field's tie cells set (doc/interface.rst, Revisions).
HANDOFF_LEVELS := $(TILE_LEVEL) $(TOP_LEVEL)
HANDOFF_REVISION := 0x01 (release 2.0)
HANDOFF_GATHER = python3 scripts/handoff_gather.py --out $(HANDOFF_DIR) \
  --revision "$(HANDOFF_REVISION)" $(foreach level,$(HANDOFF_LEVELS),--list $(BUILD_ROOT)/$(level)/handoff/views.txt)

# The tile goes first, as the top's checks read its views.
handoff:
	+@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) &&) true
	$(HANDOFF_GATHER)

# older name
handoff-all: handoff

# The self-test gathers as above, then checks copies of the lists with
# one fault each, which must all be caught.
handoff-selftest:
	+@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) &&) true
	@$(call run_check,$(CHECKS_DIR)/handoff_selftest.txt,$(HANDOFF_GATHER) --selftest $(CHECKS_DIR)/handoff_selftest)

# tile timing models against flat timing
# The routed tile is timed at each corner on the parasitics that it hands
# off, with the constraints that its models were written from.
MODEL_CORNERS := ss ff
MODEL_CHECK_DIR := $(CHECKS_DIR)/models
TILE_OUT := $(BUILD_ROOT)/$(TILE_LEVEL)
MODEL_ARGS = --level $(TILE_LEVEL) --db $(TILE_OUT)/fill/fill.odb --out $(MODEL_CHECK_DIR) \
  --sdc $(TILE_OUT)/abstract/$(TILE_LEVEL).func.views.sdc \
  $(foreach corner,$(MODEL_CORNERS),--model $(corner)=$(TILE_OUT)/abstract/$(TILE_LEVEL)_$(corner).lib \
    --spef $(corner)=$(TILE_OUT)/handoff/spef/$(TILE_LEVEL)_$(corner).spef)

check-tile-models:
	+@$(MAKE) --no-print-directory handoff-spef LEVEL=$(TILE_LEVEL)
	@$(call run_check,$(MODEL_CHECK_DIR)/report.txt,python3 scripts/check_tile_models.py $(MODEL_ARGS))

check-tile-models-selftest:
	+@$(MAKE) --no-print-directory handoff-spef LEVEL=$(TILE_LEVEL)
	@$(call run_check,$(MODEL_CHECK_DIR)/selftest.txt,python3 scripts/check_tile_models.py --selftest $(MODEL_ARGS))
