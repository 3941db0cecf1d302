# Louvar-CPR build

LEVEL ?= cpr_tile
BUILD_ROOT ?= build

# A make of one level exports its settings, so a make of the other level
# that it starts (make signoff) would take them from the environment where
# its own configuration leaves a default. Such values are dropped here.
LEVEL_SETTINGS := TOP OUT LEFS LIBS_SS LIBS_FF LIBS_TT TAP_CELL PLACE_SITE \
  DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y TAP_DISTANCE \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PLACE_DENSITY \
  SCAN_CHAINS CLOCK_BUFFERS SDC_FUNC SDC_SHIFT \
  FLOW_DONT_USE FILL_CELLS REPAIR_REACHABLE SETUP_MARGIN HOLD_MARGIN \
  SPARE_GRID SPARE_UNITS SPARE_UNIT_CLUSTERS SPARE_STRIPS SPARE_ROW_MASTER SPARE_CLOCK_PORT MACRO_KEEPOUT \
  WRAP_MARGIN FLOW_DIR LEVEL_INPUTS
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(setting))),$(eval undefine $(setting))))

include tools/tools.mk
include flow/$(LEVEL)/config.mk

OUT := $(BUILD_ROOT)/$(LEVEL)
LEVEL_CONFIG := flow/$(LEVEL)/config.mk

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PLACE_SITE := asap7sc7p5t

# LVT first: it gives the units, the flops and the clock buffers.
VT_FLAVOURS := LVT SLVT RVT
vt_tag = $(patsubst %VT,%,$(1))

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS := $(strip $(call corner_libs,SS) $(MACRO_LIBS_SS))
LIBS_FF := $(strip $(call corner_libs,FF) $(MACRO_LIBS_FF))
LIBS_TT := $(strip $(call corner_libs,TT) $(MACRO_LIBS_TT))
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# cells
# Small drive strengths follow the platform's congestion rule. DFFHQx4 and
# the asynchronous flop have no scan twin, and flops stay LVT.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDF* ICG*
FLOW_DONT_USE := $(DONT_USE_COMMON) ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Spare cells, one fixed mix a cluster: inverters and buffers, two-input
# NAND and NOR, an AOI and an OAI, AO22 with an inverter as the two-input
# mux (the library has no MUX2), scan flops and both tie values.
SPARE_MIX := INVx2:2 BUFx2:1 NAND2x1:2 NOR2x1:2 AOI22x1:1 OAI22x1:1 AO22x1:1 SDFHx1:2 TIEHIx1:1 TIELOx1:1
SPARE_FLAVOUR := L

TAP_CELL := TAPCELL_ASAP7_75t_L
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Stages that a level's settings may leave out, and repair that stops at
# the worst end unless the level asks for more.
GLOBAL_ROUTE_SCRIPTS ?=
FILL_SCRIPTS ?=
REPAIR_REACHABLE ?= 0
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 5

# Values that scripts read from the environment.
export LEVEL TOP OUT PLATFORM_DIR PLACE_SITE LEFS LIBS_SS LIBS_FF LIBS_TT TAP_CELL
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PLACE_DENSITY
export SCAN_CHAINS CLOCK_BUFFERS SDC_FUNC SDC_SHIFT THREADS
export FLOW_DONT_USE FILL_CELLS REPAIR_REACHABLE SETUP_MARGIN HOLD_MARGIN
export SPARE_MIX SPARE_FLAVOUR SPARE_GRID SPARE_UNITS SPARE_UNIT_CLUSTERS SPARE_STRIPS SPARE_ROW_MASTER
export SPARE_CLOCK_PORT MACRO_KEEPOUT WRAP_MARGIN

# Settings that every stage digest records beside the files.
DIGEST_SETTINGS = LEVEL=$(LEVEL) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) DIE=$(DIE_WIDTH)x$(DIE_HEIGHT) \
  MARGIN=$(CORE_MARGIN_X)x$(CORE_MARGIN_Y) LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
  DENSITY=$(PLACE_DENSITY) TAPS=$(TAP_DISTANCE) CHAINS=$(SCAN_CHAINS) LEAK=$(LEAK_PRICE) \
  EFFORT=$(SYNTH_EFFORT) VT=$(VT_FLAVOURS) REACHABLE=$(REPAIR_REACHABLE) \
  MARGINS=$(SETUP_MARGIN)/$(HOLD_MARGIN) LIBS=$(notdir $(LIBS_SS) $(LIBS_FF))

# The digest of a stage's inputs is rewritten only when their content
# differs, so a stage reruns on new content and never on a touched date.
define write_digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(DIGEST_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# A macro's views count as inputs of every stage, so new tile views redo the top.
COMMON_INPUTS := Makefile tools/tools.mk $(LEVEL_CONFIG) $(LEVEL_INPUTS) $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
RUN_STAGE := flow/common/run_stage.tcl flow/common/open_design.tcl flow/common/output_references.tcl \
  flow/common/stage_wires.tcl $(PNR_HOOK)

.PHONY: all synth floorplan pins scan_swap global_place scan_stitch place cts global_route \
  route fill gds abstract check check-selftest check-final picture route-picture gds-picture signoff-early signoff-level versions \
  clean FORCE
all: place abstract check

FORCE:

# synthesis
SYNTH_NETLIST := $(OUT)/synth/$(TOP).v

$(OUT)/synth/inputs.sha: FORCE tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(COMMON_INPUTS)
	$(write_digest)

$(SYNTH_NETLIST): $(OUT)/synth/inputs.sha
	@echo "synthesis: $(TOP)"
	@TOP=$(TOP) SYNTH_NETLIST=$@ RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" DONT_USE="$(SYNTH_DONT_USE)" \
	  BLACKBOXES="$(BLACKBOXES)" SYNTH_EFFORT=$(SYNTH_EFFORT) LEAK_PRICE=$(LEAK_PRICE) \
	  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) THREADS=$(THREADS) \
	  $(SYNTH) > $(OUT)/synth/synth.log 2>&1 || { tail -30 $(OUT)/synth/synth.log; exit 1; }
	@cat $(OUT)/synth/cells.txt

synth: $(SYNTH_NETLIST)

# Layout stages. Each starts from the database of the stage before it
# and saves its own; an empty script list passes the database on.
# Arguments: name, input, scripts, corners, further inputs, threads.
# Stages behind the tree read the constraints with it built, and those
# behind detailed routing are timed on extracted wires.
stage_wires = $(if $(filter route fill,$(1)),extracted,$(if $(filter global_route,$(1)),global,placement))

define layout_stage
$(OUT)/$(1)/inputs.sha: FORCE $(2) $(3) $(RUN_STAGE) $(SDC_FUNC) $(COMMON_INPUTS) $(5)
	$$(write_digest)

$(OUT)/$(1)/$(1).odb: $(OUT)/$(1)/inputs.sha
	@echo "stage $(1): $(TOP)"
	@STAGE=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SCRIPTS="$(3)" STAGE_CORNERS="$(4)" \
	  STAGE_SDC=$(SDC_FUNC) STAGE_HOOK=$(PNR_HOOK) STAGE_WIRES=$(call stage_wires,$(1)) \
	  CLOCK_TREE_BUILT=$(if $(filter global_route route fill,$(1)),1,0) \
	  $(call pnr_with,$(or $(6),$(THREADS))) $(PNR_LOG) $(OUT)/$(1)/$(1).log flow/common/run_stage.tcl \
	  > $(OUT)/$(1)/stdout.log 2>&1 || { tail -40 $(OUT)/$(1)/$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(FLOORPLAN_SCRIPTS),ss))
$(eval $(call layout_stage,scan_swap,$(OUT)/floorplan/floorplan.odb,$(SCAN_SWAP_SCRIPTS),ss))
$(eval $(call layout_stage,global_place,$(OUT)/scan_swap/scan_swap.odb,$(GLOBAL_PLACE_SCRIPTS),ss))
$(eval $(call layout_stage,scan_stitch,$(OUT)/global_place/global_place.odb,$(SCAN_STITCH_SCRIPTS),ss,flow/common/free_sites.tcl))
$(eval $(call layout_stage,place,$(OUT)/scan_stitch/scan_stitch.odb,$(PLACE_SCRIPTS),ss))
$(eval $(call layout_stage,cts,$(OUT)/place/place.odb,$(CTS_SCRIPTS),ss ff))
$(eval $(call layout_stage,global_route,$(OUT)/cts/cts.odb,$(GLOBAL_ROUTE_SCRIPTS),ss ff))
$(eval $(call layout_stage,route,$(OUT)/global_route/global_route.odb,$(ROUTE_SCRIPTS),ss ff,,$(ROUTE_THREADS)))
$(eval $(call layout_stage,fill,$(OUT)/route/route.odb,$(FILL_SCRIPTS),ss ff))

floorplan: $(OUT)/floorplan/floorplan.odb
pins: floorplan
	@echo "pin plan: $(OUT)/floorplan/pins.txt"
scan_swap: $(OUT)/scan_swap/scan_swap.odb
global_place: $(OUT)/global_place/global_place.odb
scan_stitch: $(OUT)/scan_stitch/scan_stitch.odb
place: $(OUT)/place/place.odb
cts: $(OUT)/cts/cts.odb
global_route: $(OUT)/global_route/global_route.odb
route: $(OUT)/route/route.odb
fill: $(OUT)/fill/fill.odb

# GDS
# The final DEF is streamed with the cells' own layouts. Cells that may
# stay empty, such as register files with no drawn view, match GDS_ALLOW_EMPTY.
GDS_FILE := $(OUT)/gds/$(TOP).gds
GDS_ALLOW_EMPTY ?=
MACRO_GDS ?=

$(OUT)/gds/inputs.sha: FORCE $(OUT)/fill/fill.odb flow/common/merge_gds.py $(MACRO_GDS) $(COMMON_INPUTS)
	$(write_digest)

$(GDS_FILE): $(OUT)/gds/inputs.sha
	@echo "gds: $(TOP)"
	@GDS_DEF=$(OUT)/fill/fill.def GDS_FILE=$@ GDS_TECH=$(LAYER_TECH) GDS_LEFS="$(LEFS)" \
	  GDS_CELLS="$(CELL_GDS) $(MACRO_GDS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/merge_gds.py > $(OUT)/gds/merge.log 2>&1 || { tail -20 $(OUT)/gds/merge.log; exit 1; }
	@tail -3 $(OUT)/gds/merge.log

gds: $(GDS_FILE)

# abstract views
# Each Liberty view is written in a session with one corner loaded, so the
# fast view never takes the slow clock-to-output. The views keep the
# constraints' derates on the clock network too, whatever the layout
# stages use.
ABSTRACT_DB := $(OUT)/$(ABSTRACT_FROM)/$(ABSTRACT_FROM).odb
ABSTRACT_SCRIPT := flow/common/abstract.tcl

$(OUT)/abstract/inputs.sha: FORCE $(ABSTRACT_DB) $(ABSTRACT_SCRIPT) flow/common/open_design.tcl \
  flow/common/stage_wires.tcl $(SDC_FUNC) $(COMMON_INPUTS)
	$(write_digest)

$(OUT)/abstract/$(TOP).lef: $(OUT)/abstract/inputs.sha
	@echo "abstract: $(TOP)"
	@for corner in ss tt ff; do \
	  STAGE=abstract STAGE_HOOK=$(PNR_HOOK) STAGE_INPUT=$(ABSTRACT_DB) STAGE_CORNERS=$$corner STAGE_SDC=$(SDC_FUNC) \
	    ABSTRACT_DIR=$(OUT)/abstract STAGE_WIRES=$(call stage_wires,$(ABSTRACT_FROM)) \
	    CLOCK_TREE_BUILT=$(if $(filter cts global_route route fill,$(ABSTRACT_FROM)),1,0) \
	    $(PNR) $(PNR_LOG) $(OUT)/abstract/$$corner.log $(ABSTRACT_SCRIPT) \
	    > $(OUT)/abstract/stdout_$$corner.log 2>&1 || { tail -30 $(OUT)/abstract/$$corner.log; exit 1; }; \
	done
	@test -s $(OUT)/abstract/$(TOP)_ss.lib && test -s $(OUT)/abstract/$(TOP)_tt.lib && test -s $(OUT)/abstract/$(TOP)_ff.lib && test -s $@

abstract: $(OUT)/abstract/$(TOP).lef

# floorplan and scan check
CHECK_DEF := $(OUT)/place/place.def
$(CHECK_DEF): $(OUT)/place/place.odb

CHECK_ARGS = --def $(CHECK_DEF) --lef "$(LEFS)" --rules $(PIN_RULES) --settings $(LEVEL_CONFIG) \
  --limits signoff/$(LEVEL).limits.toml --util-target $(UTIL_TARGET) --util-tolerance $(UTIL_TOLERANCE) \
  --chains $(SCAN_CHAINS) --first-chain $(or $(SCAN_FIRST_CHAIN),0) --halo $(or $(MACRO_HALO),0) --macro-orients "$(or $(MACRO_ORIENTS),N FN S FS)" \
  --spare-mix "$(SPARE_MIX)" $(if $(filter rtl/cpr_revision.sv,$(RTL_FILES)),--revision u_revision)

check: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_ARGS)

check-selftest: $(CHECK_DEF)
	python3 scripts/check_floorplan.py --selftest $(CHECK_ARGS)

# The same check on the filled layout, which shows that the tree builder,
# routing, repair and fill kept the spares and the revision field.
check-final: $(OUT)/fill/fill.odb
	python3 scripts/check_floorplan.py --final $(subst $(CHECK_DEF),$(OUT)/fill/fill.def,$(CHECK_ARGS))

# placement picture, flops coloured by group
PICTURE_FILE := $(OUT)/place/place.png

$(PICTURE_FILE): $(CHECK_DEF) flow/common/picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHECK_DEF) PICTURE_FILE=$@ PICTURE_GROUPS="$(PICTURE_GROUPS)" \
	  klayout -zz -r flow/common/picture.py

picture: $(PICTURE_FILE)

# routed picture, wires by layer
ROUTE_PICTURE := $(OUT)/route/picture.png

$(ROUTE_PICTURE): $(OUT)/route/route.odb flow/common/picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(OUT)/route/route.def PICTURE_FILE=$@ PICTURE_WIRES=1 \
	  PICTURE_TECH=$(LAYER_TECH) klayout -zz -r flow/common/picture.py

route-picture: $(ROUTE_PICTURE)

# picture of the merged GDS, macros' own layouts in place
GDS_PICTURE := $(OUT)/gds/picture.png

$(GDS_PICTURE): $(GDS_FILE) flow/common/picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_GDS=$(GDS_FILE) PICTURE_FILE=$@ PICTURE_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  klayout -zz -r flow/common/picture.py

gds-picture: $(GDS_PICTURE)

# early sign-off of constraints and taps on the placed layout
signoff-early: $(CHECK_DEF)
	signoff run signoff/$(LEVEL).toml --early $(CHECK_DEF) --out $(OUT)/signoff_early

# Whole sign-off of the routed level. It takes a while: run one at a time.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff-level: $(OUT)/fill/fill.odb $(GDS_FILE)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(OUT)/signoff_full

# Stage targets for either level, such as make place-louvar_cpr.
%-cpr_tile:
	$(MAKE) $* LEVEL=cpr_tile

%-louvar_cpr:
	$(MAKE) $* LEVEL=louvar_cpr

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# Print a setting as make sees it, such as make print-LIBS_SS.
print-%:
	@echo '$($*)'

clean:
	rm -rf $(OUT)

# Targets over both levels, own checks and hand-off views stand in mk/.
include $(sort $(wildcard mk/*.mk))
