# Static IR drop of the top

# Sign-off's own ir check passes at the top, but it takes each macro's
# current at one node inside the macro. This check adds what it leaves out:
# each register file draws its current at its own M4 supply pins and each
# tile at its M6 straps under the top's M7 vias, fed at the sign-off feed
# points, and the drop in the top is added to the tile's own drop (from the
# tile's sign-off run) and judged against 3% a rail, beside the top's 2%.
# It reads the top's supply wiring from the final DEF.
IR_DIR := $(CHECKS_DIR)/ir
IR_STAGE ?= fill
IR_DEF ?= $(BUILD_ROOT)/louvar_cpr/$(IR_STAGE)/$(IR_STAGE).def
# IR_GRID_DEF takes the supply wiring from another DEF of the same die, such
# as a floorplan with a new grid, and the cells from IR_DEF. Give that
# floorplan's feed points in IR_SOURCES too.
IR_GRID_DEF ?=
IR_SOURCES ?= signoff/louvar_cpr.power.toml
IR_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD_ROOT)/cpr_tile/abstract/cpr_tile.lef

# power
# Each figure comes from the sign-off runs of this build, and the check
# fails when a report is missing: the top's own cells from the top's power
# report, and each tile's power and its own drop on each rail from the
# tile's report, which must have judged the tile GDS that the top merges.
# Each register file draws the specification's 2.5 mW (power.macro_mw in
# the top's limits); sign-off's power and ir take its Liberty power on top
# of that figure.
IR_POWER_REPORT ?= $(BUILD_ROOT)/louvar_cpr/signoff_full/power/instances.tsv
IR_TILE_REPORT ?= $(BUILD_ROOT)/cpr_tile/signoff_full/report.json
IR_TILE_GDS ?= $(BUILD_ROOT)/cpr_tile/gds/cpr_tile.gds
IR_REGFILE_MW ?= 2.5
IR_REGFILE_SOURCE ?= the specification's figure for each SRAM, power.macro_mw in the top's limits

IR_ARGS = --def $(IR_DEF) $(if $(IR_GRID_DEF),--grid-def $(IR_GRID_DEF)) --lefs "$(IR_LEFS)" --tech-lef $(TECH_LEF) --rc $(PLATFORM_DIR)/setRC.tcl \
  --sources $(IR_SOURCES) --limits signoff/louvar_cpr.limits.toml --block-limit-pct 3.0 \
  --supply 0.7 --tile-master cpr_tile --tile-report $(IR_TILE_REPORT) --tile-gds $(IR_TILE_GDS) \
  --regfile-master fakeregfile_64x64 --regfile-mw $(IR_REGFILE_MW) --regfile-mw-source "$(IR_REGFILE_SOURCE)" \
  --power-report $(IR_POWER_REPORT) --output $(IR_DIR)

# NumPy runs on the threads that the flow allows.
IR_RUN = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/ir_check.py

.PHONY: ir-check ir-check-selftest

ir-check:
	@$(call run_check,$(IR_DIR)/ir_check.log,$(IR_RUN) $(IR_ARGS))

# Takes away the feed points over the worst tile (the chip's M8 straps not
# joined above it), then cuts every M7 strap over it. Both must fail, and
# the layout as built must pass. One strap of each net left at the tile's
# middle is printed as a probe: its drop lies just under the top's limit,
# so it is not judged.
ir-check-selftest:
	@$(call run_check,$(IR_DIR)/ir_check_selftest.log,$(IR_RUN) $(IR_ARGS) --selftest)
