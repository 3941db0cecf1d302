# ECO 2 on release 2.0's top, in metal alone

# The released sources stay as they are: the ECO's RTL, model and bench
# are a copy of them with the patches of eco/eco2 applied, in
# build/louvar_cpr_eco2/src. The layout starts from a copy of the top's
# filled database and changes only wires.
ECO2_LEVEL := louvar_cpr_eco2
ECO2_OUT := $(BUILD_ROOT)/$(ECO2_LEVEL)
ECO2_SRC := $(ECO2_OUT)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := design.json rtl tb sim model tests tools
ECO2_REVISION := 0x02
ECO2_OLD_REVISION := 0x01
ECO2_FLOW := flow/eco2
ECO2_SOURCE := $(abspath $(BUILD_ROOT)/louvar_cpr/fill)
ECO2_START := $(ECO2_OUT)/start/fill.odb
ECO2_FINAL := $(ECO2_OUT)/eco_route/eco_route
ECO2_GDS := $(ECO2_OUT)/eco_gds/louvar_cpr.gds
ECO2_SIGNOFF := signoff/$(ECO2_LEVEL).toml
upper = $(shell echo $(1) | tr a-z A-Z)
export ECO2_REVISION

.PHONY: eco2 eco2-src eco2-level eco2-run eco2-build eco2-equiv eco2-equiv-run eco2-check eco2-check-final eco2-check-selftest eco2-check-selftest-final eco2-paths eco2-paths-run \
  eco2-signoff eco2-frozen eco2-slack eco2-own-checks eco2-own-checks-selftest eco2-scan-shift eco2-four-state \
  eco2-picture

# patched copy
$(ECO2_SRC)/inputs.sha: FORCE $(ECO2_PATCHES) $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' 2> /dev/null | sort)
	$(write_digest)

$(ECO2_SRC)/applied.txt: $(ECO2_SRC)/inputs.sha
	@echo "eco2: patching a copy of $(ECO2_COPIED)"
	@cd $(ECO2_SRC) && rm -rf $(ECO2_COPIED)
	@cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: $$patch"; patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@find $(ECO2_SRC) -name '*.orig' -delete
	@printf '%s\n' $(ECO2_PATCHES) > $@

# The ECO's design description names the patched copy.
ECO2_DESIGN := $(ECO2_OUT)/design.json

$(ECO2_DESIGN): $(ECO2_SRC)/applied.txt
	@python3 -c 'import json, re, sys; \
	  prefix = lambda value: re.sub(r"^(rtl|tb|sim|model|tests)/", sys.argv[2] + r"/\1/", value) if isinstance(value, str) else value; \
	  walk = lambda node: {k: walk(v) for k, v in node.items()} if isinstance(node, dict) else [walk(v) for v in node] if isinstance(node, list) else prefix(node); \
	  json.dump(walk(json.load(open(sys.argv[1]))), open(sys.argv[3], "w"), indent=2)' $(ECO2_SRC)/design.json $(ECO2_SRC) $@
	@echo "eco2: wrote $@"

eco2-src: $(ECO2_SRC)/applied.txt $(ECO2_DESIGN)

# Targets of the ECO run with the top's settings, the patched RTL and the
# ECO's own build folder, so that the layout, its sign-off and its proofs
# come from the same start. The synthesized netlist of the patched RTL is
# what sign-off reads as the ECO's synthesis result.
ECO2_GOAL ?= eco2-build

eco2: eco2-src
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=eco2-build

eco2-level:
	+@$(MAKE) --no-print-directory eco2-run LEVEL=louvar_cpr

eco2-run:
	+@$(MAKE) --no-print-directory $(ECO2_GOAL) LEVEL=louvar_cpr OUT=$(ECO2_OUT) \
	  RTL_FILES="$(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))"

# checks of the ECO's layout
eco2-frozen: eco2
	signoff run $(ECO2_SIGNOFF) --only frozen --out $(ECO2_OUT)/signoff_frozen

eco2-slack: eco2
	signoff run $(ECO2_SIGNOFF) --only slack --out $(ECO2_OUT)/signoff_slack

eco2-signoff: eco2
	signoff run $(ECO2_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO2_OUT)/signoff_full

eco2-check: eco2
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=eco2-check-final

eco2-check-selftest: eco2
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=eco2-check-selftest-final

eco2-equiv: eco2
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=eco2-equiv-run

eco2-paths: eco2
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=eco2-paths-run

eco2-picture: eco2
	+@$(MAKE) --no-print-directory eco2-level ECO2_GOAL=$(ECO2_OUT)/eco_gds/picture.png

# The own checks on the ECO's database, with the patched RTL's four-state
# run and the ECO's sign-off power report for the IR drop.
ECO2_CHECK_SETTINGS = CHECKS_DIR=$(BUILD_ROOT)/checks/eco2 TOP_CHECK_DIR=$(ECO2_LEVEL) TOP_CHECK_STAGE=eco_route \
  IR_DEF=$(ECO2_FINAL).def IR_POWER_REPORT=$(ECO2_OUT)/signoff_full/power/instances.tsv \
  FOUR_STATE_SCRIPT=$(ECO2_SRC)/tools/four_state.sh

eco2-scan-shift: eco2-src
	+@$(MAKE) --no-print-directory level-scan-shift LEVEL=louvar_cpr $(ECO2_CHECK_SETTINGS)

eco2-four-state: eco2-src
	+@$(MAKE) --no-print-directory four-state $(ECO2_CHECK_SETTINGS)

eco2-own-checks: eco2-src
	+@$(MAKE) --no-print-directory own-checks $(ECO2_CHECK_SETTINGS)

eco2-own-checks-selftest: eco2-src
	+@$(MAKE) --no-print-directory own-checks-selftest $(ECO2_CHECK_SETTINGS)

ifeq ($(OUT),$(ECO2_OUT))

# start
# The copy keeps the database and DEF that the edit and frozen read
# together, while the top's own folder may be built again.
$(ECO2_OUT)/start/inputs.sha: FORCE $(ECO2_SOURCE)/fill.odb $(ECO2_SOURCE)/fill.def
	$(write_digest)

$(ECO2_START): $(ECO2_OUT)/start/inputs.sha
	@echo "eco2: start from $(ECO2_SOURCE)"
	@cp $(ECO2_SOURCE)/fill.odb $(ECO2_SOURCE)/fill.def $(ECO2_SOURCE)/timing.rpt $(ECO2_SOURCE)/routing.txt \
	  $(ECO2_OUT)/start/

$(ECO2_OUT)/start/fill.def: $(ECO2_START)

# edit and route
# One session: the incremental global route starts ahead of the edit,
# so that it sees every reconnected pin.
ECO2_SCRIPTS := flow/common/metal_edit.tcl $(ECO2_FLOW)/edit.tcl flow/common/eco_route.tcl flow/common/route_report.tcl

$(ECO2_OUT)/eco_route/inputs.sha: private DIGEST_SETTINGS += REVISION=$(ECO2_REVISION)
$(ECO2_OUT)/eco_route/inputs.sha: FORCE $(ECO2_START) $(ECO2_SCRIPTS) $(RUN_STAGE) $(SDC_FUNC) $(COMMON_INPUTS)
	$(write_digest)

$(ECO2_FINAL).odb: $(ECO2_OUT)/eco_route/inputs.sha
	@echo "eco2: edit and route, revision $(ECO2_REVISION)"
	@STAGE=eco_route STAGE_INPUT=$(ECO2_START) STAGE_OUTPUT=$@ \
	  STAGE_SCRIPTS="$(filter-out flow/common/metal_edit.tcl,$(ECO2_SCRIPTS))" STAGE_CORNERS="ss ff" \
	  STAGE_SDC=$(SDC_FUNC) STAGE_HOOK=$(PNR_HOOK) STAGE_WIRES=extracted CLOCK_TREE_BUILT=1 ECO_REVISION=$(ECO2_REVISION) ECO_NAME=eco2 ECO_TITLE="ECO 2" \
	  $(call pnr_with,$(ROUTE_THREADS)) $(PNR_LOG) $(ECO2_OUT)/eco_route/eco_route.log flow/common/run_stage.tcl \
	  > $(ECO2_OUT)/eco_route/stdout.log 2>&1 || { tail -40 $(ECO2_OUT)/eco_route/eco_route.log; exit 1; }
	@test -s $@
	@cat $(ECO2_OUT)/eco_route/changes.txt
	@head -6 $(ECO2_OUT)/eco_route/timing.rpt

$(ECO2_FINAL).v $(ECO2_FINAL).def $(ECO2_OUT)/eco_route/spares_used.txt: $(ECO2_FINAL).odb

# GDS, merged as the top's
$(ECO2_OUT)/eco_gds/inputs.sha: FORCE $(ECO2_FINAL).odb flow/common/merge_gds.py $(MACRO_GDS) $(COMMON_INPUTS)
	$(write_digest)

$(ECO2_GDS): $(ECO2_OUT)/eco_gds/inputs.sha
	@echo "gds: $(TOP) after ECO 2"
	@GDS_DEF=$(ECO2_FINAL).def GDS_FILE=$@ GDS_TECH=$(LAYER_TECH) GDS_LEFS="$(LEFS)" \
	  GDS_CELLS="$(CELL_GDS) $(MACRO_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/merge_gds.py > $(ECO2_OUT)/eco_gds/merge.log 2>&1 || { tail -20 $(ECO2_OUT)/eco_gds/merge.log; exit 1; }
	@tail -3 $(ECO2_OUT)/eco_gds/merge.log

$(ECO2_OUT)/eco_gds/picture.png: $(ECO2_GDS) flow/common/picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_GDS=$(ECO2_GDS) PICTURE_FILE=$@ PICTURE_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/picture.py

eco2-build: $(SYNTH_NETLIST) $(ECO2_GDS) $(ECO2_OUT)/start/fill.def

# The floorplan check on the ECO's layout holds the spares that it took
# apart from the rest.
ECO2_CHECK_ARGS = --final $(subst $(CHECK_DEF),$(ECO2_FINAL).def,$(CHECK_ARGS)) \
  --used-spares $(ECO2_OUT)/eco_route/spares_used.txt

# Slack of every path through a taken spare, in both modes at SS and FF,
# on sign-off's parasitics of the ECO's layout, one corner a session.
ECO2_PATHS_DIR := $(BUILD_ROOT)/checks/eco2/paths

# The mended views' rule comes later in the make files, so they are made
# from the recipe.
eco2-paths-run: $(ECO2_FINAL).def
	+@$(MAKE) --no-print-directory $(filter $(KIT_MENDED_DIR)/%,$(call mended_libs,$(LIBS_SS) $(LIBS_FF)))
	@mkdir -p $(ECO2_PATHS_DIR)
	@$(foreach mode,func shift,$(foreach corner,ss ff,\
	  PATHS_MODE=$(mode) PATHS_CORNER=$(corner) PATHS_SDC=$(SDC_$(call upper,$(mode))) \
	  PATHS_LIBS="$(call mended_libs,$(LIBS_$(call upper,$(corner))))" PATHS_DEF=$(ECO2_FINAL).def \
	  PATHS_SPEF=$(ECO2_OUT)/signoff_full/parasitics/$(call upper,$(corner)).spef \
	  PATHS_SPARES=$(ECO2_OUT)/eco_route/spares_used.txt PATHS_REPORT=$(ECO2_PATHS_DIR)/$(mode)_$(corner).txt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/eco_paths.tcl > $(ECO2_PATHS_DIR)/$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(ECO2_PATHS_DIR)/$(mode)_$(corner).log; exit 1; }; \
	  cat $(ECO2_PATHS_DIR)/$(mode)_$(corner).txt;))

eco2-check-final: $(ECO2_FINAL).def
	python3 scripts/check_floorplan.py $(ECO2_CHECK_ARGS)

eco2-check-selftest-final: $(ECO2_FINAL).def
	python3 scripts/check_floorplan.py --selftest $(ECO2_CHECK_ARGS)

include tools/eco2.mk

endif
