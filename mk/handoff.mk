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
HANDOFF_GDS ?= $(GDS_FILE)

# Release 2.2 hands off the top after ECO 2 and ECO 3, with release 2.0's
# tile, and its functional constraints are the top's with ECO 3's
# additions. HANDOFF_RELEASE=2.1 or 2.0 hands off an earlier top instead.
HANDOFF_RELEASE ?= 2.2
HANDOFF_FUNC_SDC ?= $(SDC_FUNC)
ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF_REVISION := 0x03 (release 2.2)
HANDOFF_TOP_DIR := louvar_cpr_eco3
HANDOFF_TOP_SETTINGS = OUT=$(BUILD_ROOT)/$(HANDOFF_TOP_DIR) FINAL_STAGE=eco_route \
  HANDOFF_GDS=$(BUILD_ROOT)/$(HANDOFF_TOP_DIR)/eco_gds/louvar_cpr.gds \
  HANDOFF_FUNC_SDC=$(BUILD_ROOT)/$(HANDOFF_TOP_DIR)/constraints/louvar_cpr_eco3.func.sdc
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF_REVISION := 0x02 (release 2.1)
HANDOFF_TOP_DIR := louvar_cpr_eco2
HANDOFF_TOP_SETTINGS = OUT=$(BUILD_ROOT)/$(HANDOFF_TOP_DIR) FINAL_STAGE=eco_route \
  HANDOFF_GDS=$(BUILD_ROOT)/$(HANDOFF_TOP_DIR)/eco_gds/louvar_cpr.gds
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_REVISION := 0x01 (release 2.0)
HANDOFF_TOP_DIR := louvar_cpr
HANDOFF_TOP_SETTINGS =
else
$(error HANDOFF_RELEASE is 2.2, 2.1 or 2.0)
endif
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
VIEW_SDC := $(VIEW_DIR)/$(basename $(notdir $(HANDOFF_FUNC_SDC))).views.sdc

.PHONY: handoff handoff-all handoff-selftest handoff-level handoff-spef handoff-sdc handoff-timing handoff-timing-selftest \
  level-handoff-timing level-handoff-timing-selftest check-tile-models check-tile-models-selftest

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

# stand-alone constraints
# Each mode's constraints are read on the final layout with its parasitics,
# one corner a session as sign-off reads them, and written back with every
# port delay's reference pin named. They then need neither the helper file
# nor the timer that resolved them. The pin is the register nearest the
# mean clock arrival at that corner, so each corner has its own file. The
# source constraints are read in sign-off's mode, with scan_en held low.
# The router's timer is not used here: its copy of the helper took the
# register file's clock pin as the reference of clk at the top.
HANDOFF_MODES := func shift
HANDOFF_SOURCE_func := $(HANDOFF_FUNC_SDC)
HANDOFF_SOURCE_shift := $(SDC_SHIFT)
HANDOFF_SDC_DIR := $(HANDOFF_WORK)/sdc
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_WRITER = openroad -threads $(THREADS) -no_splash -exit
FINAL_DEF := $(OUT)/$(FINAL_STAGE)/$(FINAL_STAGE).def

# mended clock gate views
# The kit's clock gates give the falling arc from CLK a condition that,
# once scan_en is held high, disables the default arc. No rising edge then
# passes an open gate, and in the shift mode the registers behind the gates
# are left unclocked and out of the mean arrival. The constraints are
# written and timed on copies of the sequential views without that
# condition, as sign-off times them.
KIT_MENDED_DIR := $(BUILD_ROOT)/kit_mended
mended_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(KIT_MENDED_DIR)/$(notdir $(lib)),$(lib)))
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(KIT_MENDED_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/^ *$(GATE_CONDITION)$$/d;}' $< > $@.new
	@before=$$(grep -c '$(GATE_CONDITION)' $<); after=$$(grep -c '$(GATE_CONDITION)' $@.new); \
	  if [ $$after -ge $$before ]; then echo "handoff: no clock gate condition taken out of $<"; rm $@.new; exit 1; fi; \
	  echo "mended: $(notdir $@), $$((before - after)) clock gate conditions taken out"
	@mv $@.new $@

# A level with blocks has no typical macro list, so it takes the typical
# views of the blocks beside the register file's only view.
HANDOFF_LIBS_SS = $(call mended_libs,$(LIBS_SS))
HANDOFF_LIBS_FF = $(call mended_libs,$(LIBS_FF))
HANDOFF_LIBS_TT = $(call mended_libs,$(call corner_libs,TT)) $(or $(MACRO_LIBS_TT),$(subst _ss.lib,_tt.lib,$(MACRO_LIBS_SS)))

$(HANDOFF_SDC_DIR)/inputs.sha: FORCE | $(SPEF_FILES) $(filter $(KIT_MENDED_DIR)/%,$(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_TT) $(HANDOFF_LIBS_FF))
	$(call handoff_digest,$(FINAL_DB) $(FINAL_DEF) flow/common/handoff_sdc.tcl $(HANDOFF_FUNC_SDC) $(SDC_SHIFT) \
	  $(SPEF_FILES) $(LEFS) $(sort $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_TT) $(HANDOFF_LIBS_FF)))

$(HANDOFF_SDCS) &: $(HANDOFF_SDC_DIR)/inputs.sha
	@echo "stand-alone constraints: $(TOP)"
	@rm -f $(HANDOFF_SDCS)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  HANDOFF_MODE=$(mode) HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_$(mode)) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(TOP).$(mode).$(corner).sdc \
	    HANDOFF_DB=$(FINAL_DEF) HANDOFF_SPEF=$(SPEF_DIR)/$(TOP)_$(corner).spef HANDOFF_CORNERS=$(corner) \
	    HANDOFF_LIBS_SS="$(HANDOFF_LIBS_SS)" HANDOFF_LIBS_TT="$(HANDOFF_LIBS_TT)" HANDOFF_LIBS_FF="$(HANDOFF_LIBS_FF)" \
	    $(HANDOFF_WRITER) flow/common/handoff_sdc.tcl \
	    > $(HANDOFF_SDC_DIR)/$(mode)_$(corner).log 2>&1 || { tail -20 $(HANDOFF_SDC_DIR)/$(mode)_$(corner).log; exit 1; };))
	@for file in $(HANDOFF_SDCS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done

handoff-sdc: $(HANDOFF_SDCS)

# Layout and timing views of a level that no parent places, one corner
# per session. The abstract script writes the LEF in the SS session.
ifeq ($(filter $(LEVEL),$(PLACED_LEVELS)),)
$(VIEW_DIR)/inputs.sha: FORCE
	$(call handoff_digest,$(FINAL_DB) $(ABSTRACT_SCRIPT) flow/common/open_design.tcl flow/common/stage_wires.tcl \
	  $(HANDOFF_FUNC_SDC) $(LEFS) $(LIBS_SS) $(LIBS_FF))

$(VIEW_LEF) $(VIEW_LIBS) &: $(VIEW_DIR)/inputs.sha
	@echo "layout and timing views: $(TOP)"
	@rm -f $(VIEW_LEF) $(VIEW_LIBS)
	@for corner in $(VIEW_CORNERS); do \
	  STAGE=abstract STAGE_HOOK=$(PNR_HOOK) STAGE_INPUT=$(FINAL_DB) STAGE_CORNERS=$$corner STAGE_SDC=$(HANDOFF_FUNC_SDC) ABSTRACT_DIR=$(VIEW_DIR) \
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
  view|gds|gds/$(TOP).gds|$(HANDOFF_GDS) \
  view|verilog|verilog/$(TOP).v|$(FINAL_NETLIST) \
  view|lef|lef/$(TOP).lef|$(VIEW_LEF) \
  $(foreach corner,$(VIEW_CORNERS),view|lib|lib/$(TOP)_$(corner).lib|$(VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),view|spef|spef/$(TOP)_$(corner).spef|$(SPEF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach file,$(HANDOFF_SDCS),view|sdc|sdc/$(notdir $(file))|$(file)) \
  $(foreach corner,$(VIEW_CORNERS),liberty|lib/$(TOP)_$(corner).lib|$(TOP)|$(corner)|$(notdir $(VIEW_DB))) \
  views_sdc|$(VIEW_SDC) \
  fresh|$(dir $(HANDOFF_GDS))inputs.sha|$(FINAL_DB) \
  fresh|$(HANDOFF_SDC_DIR)/inputs.sha|$(FINAL_DB) \
  $(foreach file,$(MACRO_GDS),fresh|$(dir $(HANDOFF_GDS))inputs.sha|$(file)) \
  $(foreach file,$(sort $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF)),fresh|$(OUT)/$(FINAL_STAGE)/inputs.sha|$(file)) \
  $(if $(filter $(LEVEL),$(PLACED_LEVELS)),fresh|$(OUT)/abstract/inputs.sha|$(ABSTRACT_DB)) \
  $(foreach block,$(BLOCK_LEVELS),flat|verilog/$(TOP)_flat.v|$(FINAL_NETLIST)|$(BUILD_ROOT)/$(block)/fill/fill.v) \
  $(foreach block,$(BLOCK_LEVELS),gds_block|gds/$(TOP).gds|$(TOP)|gds/$(block).gds|$(block)|verilog/$(TOP).v) \
  $(foreach cell,$(GDS_ALLOW_EMPTY),gds_empty|gds/$(TOP).gds|$(cell)) \
  $(foreach lef,$(LEFS),cells|$(lef))

handoff-level: $(SPEF_FILES) $(HANDOFF_SDCS) $(if $(filter $(LEVEL),$(PLACED_LEVELS)),,$(VIEW_LEF) $(VIEW_LIBS))
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_LIST).new
	@echo "level $(LEVEL) $(TOP)" > $(HANDOFF_LIST).new
	@$(foreach line,$(handoff_views),echo '$(subst |, ,$(line))' >> $(HANDOFF_LIST).new;)
	@mv $(HANDOFF_LIST).new $(HANDOFF_LIST)
	@echo "handoff: $(LEVEL) views listed in $(HANDOFF_LIST)"

# The manifest names the revision that INFO[31:24] reads, which the
# revision field's tie cells set (doc/interface.rst, Revisions).
HANDOFF_LEVELS := $(TILE_LEVEL) $(TOP_LEVEL)
HANDOFF_SETTINGS_$(TOP_LEVEL) = $(HANDOFF_TOP_SETTINGS)
HANDOFF_LISTS := $(BUILD_ROOT)/$(TILE_LEVEL)/handoff/views.txt $(BUILD_ROOT)/$(HANDOFF_TOP_DIR)/handoff/views.txt
HANDOFF_GATHER = python3 scripts/handoff_gather.py --out $(HANDOFF_DIR) \
  --revision "$(HANDOFF_REVISION)" $(foreach list,$(HANDOFF_LISTS),--list $(list))

# The tile goes first, as the top's checks read its views.
handoff:
	+@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) $(HANDOFF_SETTINGS_$(level)) &&) true
	$(HANDOFF_GATHER)

# older name
handoff-all: handoff

# The self-test gathers as above, then checks copies of the lists with
# one fault each, which must all be caught.
handoff-selftest:
	+@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) $(HANDOFF_SETTINGS_$(level)) &&) true
	@$(call run_check,$(CHECKS_DIR)/handoff_selftest.txt,$(HANDOFF_GATHER) --selftest $(CHECKS_DIR)/handoff_selftest)

# timing of the hand-off views
# Each level's netlist, SPEF and stand-alone constraints are timed at every
# corner of sign-off in fresh sessions, with the kit's cells and the
# handed-off Liberty of the blocks, and the worst setup and hold slack of
# each mode and corner must agree with the level's whole sign-off run. The
# router's own timer is not used, because it reads output delays against a
# reference pin about 20 ps worse than sign-off (tools/README.rst, Timing
# in the router). Each run is timed twice: on sign-off's own parasitics of the layout,
# where only the reference registers can differ (about 1 ps on the tile),
# and on the handed-off SPEF. The router's extraction, which that SPEF
# comes from, reads about 10% more wire capacitance than sign-off's
# extractor from the same rules (18.6% on M2, 6% on M3 to M5), so the
# second tolerance, HANDOFF_SPEF_TOLERANCE, is wider. The tile's shift
# setup at SS still reads 10.5 ps apart on a 2.5 ns path and fails it.
# The SPEF stays the router's, because the tile's timing views were
# written on that extraction.
HANDOFF_TIMER := sta -no_splash -exit
HANDOFF_SLACK_TOLERANCE := 2
HANDOFF_SPEF_TOLERANCE := 10
HANDOFF_TIMING_DIR := $(CHECKS_DIR)/handoff_timing
handoff_timing_libs = $(call mended_libs,$(call corner_libs,$(1))) $(foreach block,$(BLACKBOXES),$(HANDOFF_DIR)/lib/$(block)_$(2).lib) \
  $(filter-out $(foreach block,$(BLACKBOXES),%/$(block)_ss.lib),$(MACRO_LIBS_SS))
HANDOFF_TIMING_ARGS = --top $(TOP) --handoff $(HANDOFF_DIR) --signoff $(OUT)/signoff_full \
  --libs ss="$(call handoff_timing_libs,SS,ss)" --libs tt="$(call handoff_timing_libs,TT,tt)" \
  --libs ff="$(call handoff_timing_libs,FF,ff)" --modes "$(HANDOFF_MODES)" --timer "$(HANDOFF_TIMER)" \
  --tolerance $(HANDOFF_SLACK_TOLERANCE) --spef-tolerance $(HANDOFF_SPEF_TOLERANCE) \
  --jobs $(THREADS) --work $(HANDOFF_TIMING_DIR)/$(LEVEL)

handoff-timing:
	+@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(call run_step,level-handoff-timing LEVEL=$(level) $(HANDOFF_SETTINGS_$(level)));) \
	$(call report_steps,hand-off timing)

handoff-timing-selftest:
	+@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(call run_step,level-handoff-timing-selftest LEVEL=$(level) $(HANDOFF_SETTINGS_$(level)));) \
	$(call report_steps,hand-off timing self-test)

HANDOFF_MENDED_LIBS = $(filter $(KIT_MENDED_DIR)/%,$(call mended_libs,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)))

level-handoff-timing: $(HANDOFF_MENDED_LIBS)
	@$(call run_check,$(HANDOFF_TIMING_DIR)/$(LEVEL).txt,python3 scripts/handoff_timing.py $(HANDOFF_TIMING_ARGS))

level-handoff-timing-selftest: $(HANDOFF_MENDED_LIBS)
	@$(call run_check,$(HANDOFF_TIMING_DIR)/$(LEVEL)_selftest.txt,python3 scripts/handoff_timing.py --selftest $(HANDOFF_TIMING_ARGS))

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
