# Tile feed points

# The tile is fed where the top's M7 straps cross its M6 straps. The top's
# placed DEF is read when there is one, else its floorplan, which already
# holds the grid.
TILE_POWER_TILE_DEF ?= $(BUILD_ROOT)/cpr_tile/fill/fill.def
TILE_POWER_TOP_DEF ?= $(firstword $(wildcard $(BUILD_ROOT)/louvar_cpr/place/place.def) \
  $(BUILD_ROOT)/louvar_cpr/floorplan/floorplan.def)
TILE_POWER_SOURCES := signoff/cpr_tile.power.toml
TILE_POWER_ARGS = --tile-def $(TILE_POWER_TILE_DEF) --top-def $(TILE_POWER_TOP_DEF)

.PHONY: tile-power-sources tile-power-sources-selftest

tile-power-sources:
	python3 scripts/tile_power_sources.py $(TILE_POWER_ARGS) --output $(TILE_POWER_SOURCES)

# Checks the feed points with the M7 straps moved by half their pitch, and
# writes nothing.
tile-power-sources-selftest:
	python3 scripts/tile_power_sources.py $(TILE_POWER_ARGS) --selftest
