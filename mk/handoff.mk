# Hand-off views

HANDOFF_DIR := $(OUT)/handoff
FINAL_DB := $(OUT)/fill/fill.odb
SPEF_DIR := $(OUT)/spef
SPEF_CORNERS := ss ff tt

# Levels that a parent places take their LEF and Liberty from the
# abstract stage. The parent reads the Liberty at SS and FF only.
ABSTRACT_LEVELS := cpr_tile
HANDOFF_LIB_CORNERS := ss ff

ifneq ($(filter $(LEVEL),$(ABSTRACT_LEVELS)),)
HANDOFF_LEF := $(OUT)/abstract/$(TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_LIB_CORNERS),$(OUT)/abstract/$(TOP)_$(corner).lib)
else
HANDOFF_LEF := $(OUT)/views/$(TOP).lef
HANDOFF_LIBS :=
endif

.PHONY: handoff handoff-all

# parasitics
$(SPEF_DIR)/$(TOP)_ss.spef: $(FINAL_DB) flow/common/write_spef.tcl
	@mkdir -p $(@D)
	@echo "parasitics: $(TOP)"
	@STAGE_INPUT=$(FINAL_DB) SPEF_DIR=$(@D) SPEF_CORNERS="$(SPEF_CORNERS)" \
	  $(PNR) $(PNR_LOG) $(@D)/write_spef.log flow/common/write_spef.tcl \
	  > $(@D)/stdout.log 2>&1 || { tail -20 $(@D)/write_spef.log; exit 1; }
	@for corner in $(SPEF_CORNERS); do test -s $(@D)/$(TOP)_$$corner.spef || exit 1; done

# Top LEF from the filled database. The abstract script also writes an SS
# timing model of the level in the same session, which stays out of the
# hand-off.
$(OUT)/views/$(TOP).lef: $(FINAL_DB) $(ABSTRACT_SCRIPT) flow/common/open_design.tcl flow/common/stage_wires.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	@echo "layout view: $(TOP)"
	@STAGE=abstract STAGE_INPUT=$(FINAL_DB) STAGE_CORNERS=ss STAGE_SDC=$(SDC_FUNC) ABSTRACT_DIR=$(@D) \
	  STAGE_WIRES=extracted NOMINAL_CLOCK_PATHS=0 CLOCK_TREE_BUILT=1 \
	  $(PNR) $(PNR_LOG) $(@D)/abstract.log $(ABSTRACT_SCRIPT) \
	  > $(@D)/stdout.log 2>&1 || { tail -30 $(@D)/abstract.log; exit 1; }
	@test -s $@

# The Liberty views must come from constraints without set_driving_cell,
# each written from the abstract database at its own corner.
define check_liberty
	@sdc=$(OUT)/abstract/$(basename $(notdir $(SDC_FUNC))).views.sdc; \
	  test -s $$sdc || { echo "handoff: no $$sdc"; exit 1; }; \
	  if grep -n '^[^#]*set_driving_cell' $$sdc; then echo "handoff: $$sdc still drives the inputs"; exit 1; fi
	@for corner in $(HANDOFF_LIB_CORNERS); do \
	  lib=$(OUT)/abstract/$(TOP)_$$corner.lib; \
	  head -1 $$lib | grep -q "from $(ABSTRACT_FROM).odb at $$corner \*/" \
	    || { echo "handoff: $$lib is not the $$corner view of $(ABSTRACT_FROM).odb"; exit 1; }; \
	done
endef

HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(SPEF_CORNERS),$(TOP)_$(corner).spef) \
  $(notdir $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_LIBS))

handoff: $(GDS_FILE) $(FINAL_DB) $(HANDOFF_LEF) $(SPEF_DIR)/$(TOP)_ss.spef
	$(if $(HANDOFF_LIBS),$(check_liberty))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(GDS_FILE) $(HANDOFF_LEF) $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_LIBS) $(HANDOFF_DIR)/
	@cp $(OUT)/fill/fill.v $(HANDOFF_DIR)/$(TOP).v
	@cp $(foreach corner,$(SPEF_CORNERS),$(SPEF_DIR)/$(TOP)_$(corner).spef) $(HANDOFF_DIR)/
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > MANIFEST.txt
	@echo "handoff: $(HANDOFF_DIR)"
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# The top's GDS takes the tile's, so the tile goes first.
handoff-all:
	$(MAKE) --no-print-directory handoff LEVEL=cpr_tile
	$(MAKE) --no-print-directory handoff LEVEL=louvar_cpr
