# Static IR drop of the top

# The sign-off run takes the macros' current at M1 nodes in place of their
# supply pins, so this check stands in for it. It reads the top's supply
# wiring from the final DEF and feeds it at the sign-off feed points.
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
# The cells' own power comes from a sign-off power report of the top when
# there is one. Without it the top's logic is its last sign-off total
# (133.9 mW at TT), less the register files' 25 mW. The tiles counted
# nothing in that total, because their own report was not found (levels
# not applicable).
IR_POWER_REPORT ?= $(firstword $(wildcard $(BUILD_ROOT)/louvar_cpr/signoff_full/power/instances.tsv \
  $(BUILD_ROOT)/signoff*/louvar_cpr/power/instances.tsv))
IR_LOGIC_MW ?= 108.9
IR_LOGIC_SOURCE ?= the top's sign-off power at TT less its register files (First full pass, round 4)
IR_TILE_MW ?= 32.3
IR_TILE_SOURCE ?= the tile's sign-off power at TT on its workload (First full pass, round 3)
IR_REGFILE_MW ?= 2.5
IR_REGFILE_SOURCE ?= the specification's figure for each SRAM, power.macro_mw in the top's limits

# The tile's own drop is read from its sign-off report when that is there.
IR_TILE_REPORT ?= $(BUILD_ROOT)/cpr_tile/signoff_full/report.json
IR_TILE_DROP ?= 0.67
IR_TILE_DROP_SOURCE ?= the tile's sign-off run fed at the top's M7 crossings (First full pass, round 3)

IR_ARGS = --def $(IR_DEF) $(if $(IR_GRID_DEF),--grid-def $(IR_GRID_DEF)) --lefs "$(IR_LEFS)" --tech-lef $(TECH_LEF) --rc $(PLATFORM_DIR)/setRC.tcl \
  --sources $(IR_SOURCES) --limits signoff/louvar_cpr.limits.toml --block-limit-pct 3.0 \
  --supply 0.7 --tile-master cpr_tile --tile-mw $(IR_TILE_MW) --tile-mw-source "$(IR_TILE_SOURCE)" \
  --regfile-master fakeregfile_64x64 --regfile-mw $(IR_REGFILE_MW) --regfile-mw-source "$(IR_REGFILE_SOURCE)" \
  --logic-mw $(IR_LOGIC_MW) --logic-mw-source "$(IR_LOGIC_SOURCE)" \
  $(if $(IR_POWER_REPORT),--power-report $(IR_POWER_REPORT)) \
  --tile-report $(IR_TILE_REPORT) --tile-drop-pct $(IR_TILE_DROP) --tile-drop-source "$(IR_TILE_DROP_SOURCE)" \
  --output $(IR_DIR)

# NumPy runs on the threads that the flow allows.
IR_RUN = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/ir_check.py

.PHONY: ir-check ir-check-selftest

ir-check:
	@$(call run_check,$(IR_DIR)/ir_check.log,$(IR_RUN) $(IR_ARGS))

# Cuts the M7 straps over the worst tile, leaving one of each net and then
# none. Both must fail, and the layout as built must pass.
ir-check-selftest:
	@$(call run_check,$(IR_DIR)/ir_check_selftest.log,$(IR_RUN) $(IR_ARGS) --selftest)
