# ECO 1 on the released top

# The ECO starts from the filled top of the release flow and changes only
# what its patched RTL needs. Released sources stay as they are: the ECO's
# RTL, bench and model are a copy of them with the patches of eco/eco1
# applied, in build/louvar_cpr_eco1/src.
ECO_NAME := eco1
ECO_LEVEL := louvar_cpr_eco1
ECO_OUT := $(BUILD_ROOT)/$(ECO_LEVEL)
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := design.json rtl tb sim model tests tools
ECO_START := $(BUILD_ROOT)/louvar_cpr/fill/fill.odb
ECO_FLOW := flow/$(ECO_NAME)
ECO_REVISION := 0x01
ECO_GDS := $(ECO_OUT)/eco_gds/louvar_cpr.gds

.PHONY: eco eco-src eco-level eco-build eco-design-checks eco-equiv eco-check eco-signoff eco-own-checks \
  eco-own-checks-selftest eco-scan-shift eco-four-state eco-picture

# patched copy
$(ECO_SRC)/inputs.sha: FORCE $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2> /dev/null | sort)
	$(write_digest)

$(ECO_SRC)/applied.txt: $(ECO_SRC)/inputs.sha
	@echo "eco: patching a copy of $(ECO_COPIED)"
	@cd $(ECO_SRC) && rm -rf $(ECO_COPIED)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@printf '%s\n' $(ECO_PATCHES) > $@

# The ECO's design description names the patched copy.
ECO_DESIGN := $(ECO_OUT)/design.json

$(ECO_DESIGN): $(ECO_SRC)/applied.txt
	@python3 -c 'import json, re, sys; \
	  prefix = lambda value: re.sub(r"^(rtl|tb|sim|model|tests)/", sys.argv[2] + r"/\1/", value) if isinstance(value, str) else value; \
	  walk = lambda node: {k: walk(v) for k, v in node.items()} if isinstance(node, dict) else [walk(v) for v in node] if isinstance(node, list) else prefix(node); \
	  json.dump(walk(json.load(open(sys.argv[1]))), open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@
	@echo "eco: wrote $@"

eco-src: $(ECO_SRC)/applied.txt $(ECO_DESIGN)

# Targets of the ECO run with the top's level settings, the patched RTL
# and the ECO's own build folder: make eco builds it to GDS.
ECO_GOAL ?= eco-build

eco: eco-src
	+@$(MAKE) --no-print-directory eco-level LEVEL=louvar_cpr ECO_GOAL=eco-build

eco-level:
	+@$(MAKE) --no-print-directory $(ECO_GOAL) LEVEL=louvar_cpr OUT=$(ECO_OUT) \
	  RTL_FILES="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))"

# design checks and equivalence of the final stage, as for the levels
eco-design-checks: eco-src
	+@$(MAKE) --no-print-directory eco-level LEVEL=louvar_cpr ECO_GOAL="$(ECO_OUT)/checks/design.txt DESIGN_STAGE=eco_fill"
	python3 scripts/check_flow.py --level $(ECO_LEVEL) --stage eco_fill --build $(BUILD_ROOT) --routed \
	  --design $(ECO_OUT)/checks/design.txt --design-log $(ECO_OUT)/checks/design.log

eco-equiv: eco-src
	+@$(MAKE) --no-print-directory eco-level LEVEL=louvar_cpr ECO_GOAL="equiv EQUIV_NETLIST=$(ECO_FINAL).v"

# picture of the ECO's merged GDS
# It has a rule of its own: passing GDS_FILE to the level's gds-picture
# would also hang the level's own GDS rule, and with it every layout stage,
# on the ECO's GDS.
ECO_PICTURE := $(ECO_OUT)/eco_gds/picture.png

eco-picture: eco-src
	+@$(MAKE) --no-print-directory eco-level LEVEL=louvar_cpr ECO_GOAL=$(ECO_PICTURE)

# floorplan and scan targets on the ECO's final layout
eco-check:
	+@$(MAKE) --no-print-directory check LEVEL=louvar_cpr CHECK_DEF=$(ECO_FINAL).def

# whole sign-off of the ECO, after the tile's
eco-signoff: eco
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_OUT)/signoff_full

# The own checks on the ECO's database, with the patched RTL's four-state
# run and the ECO's sign-off power report for the IR drop.
ECO_CHECK_SETTINGS = CHECKS_DIR=$(BUILD_ROOT)/checks/$(ECO_NAME) TOP_CHECK_DIR=$(ECO_LEVEL) TOP_CHECK_STAGE=eco_fill \
  TOP_CHAINS=$(ECO_OUT)/eco_edit/chains.txt IR_DEF=$(ECO_FINAL).def \
  IR_POWER_REPORT=$(ECO_OUT)/signoff_full/power/instances.tsv FOUR_STATE_SCRIPT=$(ECO_SRC)/tools/four_state.sh

eco-scan-shift: eco-src
	+@$(MAKE) --no-print-directory level-scan-shift LEVEL=louvar_cpr $(ECO_CHECK_SETTINGS)

eco-four-state: eco-src
	+@$(MAKE) --no-print-directory four-state $(ECO_CHECK_SETTINGS)

eco-own-checks: eco-src
	+@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

eco-own-checks-selftest: eco-src
	+@$(MAKE) --no-print-directory own-checks-selftest $(ECO_CHECK_SETTINGS)

# ECO stages
# They run inside eco-build, where OUT is the ECO's folder. Each starts
# from the database of the one before and saves its own. Arguments: name,
# input, scripts, wires, further inputs, threads.
ECO_CHAINS := $(BUILD_ROOT)/louvar_cpr/scan_stitch/chains.txt
ECO_EDIT_SCRIPTS := $(ECO_FLOW)/free_sites.tcl $(ECO_FLOW)/edit.tcl $(ECO_FLOW)/scan.tcl $(ECO_FLOW)/wires.tcl
ECO_ROUTE_SCRIPTS := $(ECO_FLOW)/free_sites.tcl $(ECO_FLOW)/route.tcl
ECO_FILL_SCRIPTS := $(ECO_FLOW)/fill.tcl flow/common/route_report.tcl
ECO_FINAL := $(ECO_OUT)/eco_fill/eco_fill
export ECO_CHAINS

define eco_stage
$(ECO_OUT)/$(1)/inputs.sha: FORCE $(2) $(3) $(RUN_STAGE) $(SDC_FUNC) $(COMMON_INPUTS) $(5)
	$$(write_digest)

$(ECO_OUT)/$(1)/$(1).odb: $(ECO_OUT)/$(1)/inputs.sha
	@echo "eco stage $(1)"
	@STAGE=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SCRIPTS="$(3)" STAGE_CORNERS="ss ff" \
	  STAGE_SDC=$(SDC_FUNC) STAGE_HOOK=$(PNR_HOOK) STAGE_WIRES=$(4) CLOCK_TREE_BUILT=1 \
	  $(call pnr_with,$(or $(6),$(THREADS))) $(PNR_LOG) $(ECO_OUT)/$(1)/$(1).log flow/common/run_stage.tcl \
	  > $(ECO_OUT)/$(1)/stdout.log 2>&1 || { tail -40 $(ECO_OUT)/$(1)/$(1).log; exit 1; }
	@test -s $$@
endef

ifeq ($(OUT),$(ECO_OUT))
$(eval $(call eco_stage,eco_edit,$(ECO_START),$(ECO_EDIT_SCRIPTS),placement,$(ECO_CHAINS)))
$(eval $(call eco_stage,eco_route,$(ECO_OUT)/eco_edit/eco_edit.odb,$(ECO_ROUTE_SCRIPTS),extracted,,$(ROUTE_THREADS)))
$(eval $(call eco_stage,eco_fill,$(ECO_OUT)/eco_route/eco_route.odb,$(ECO_FILL_SCRIPTS),extracted))

$(ECO_FINAL).v $(ECO_FINAL).def: $(ECO_FINAL).odb

# GDS of the ECO, merged as the release's

$(ECO_OUT)/eco_gds/inputs.sha: FORCE $(ECO_FINAL).odb flow/common/merge_gds.py $(MACRO_GDS) $(COMMON_INPUTS)
	$(write_digest)

$(ECO_GDS): $(ECO_OUT)/eco_gds/inputs.sha
	@echo "gds: $(TOP) after $(ECO_NAME)"
	@GDS_DEF=$(ECO_FINAL).def GDS_FILE=$@ GDS_TECH=$(LAYER_TECH) GDS_LEFS="$(LEFS)" \
	  GDS_CELLS="$(CELL_GDS) $(MACRO_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/merge_gds.py > $(ECO_OUT)/eco_gds/merge.log 2>&1 || { tail -20 $(ECO_OUT)/eco_gds/merge.log; exit 1; }
	@tail -3 $(ECO_OUT)/eco_gds/merge.log
endif

$(ECO_PICTURE): $(ECO_GDS) flow/common/picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_GDS=$(ECO_GDS) PICTURE_FILE=$@ PICTURE_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/picture.py

eco-build: $(SYNTH_NETLIST) $(ECO_GDS)
