# cpr_tile settings

# Every level's config.mk sets these; paths count from the repository root.
#   TOP                 top module of the level
#   RTL_FILES           sources, the package first
#   SDC_FUNC, SDC_SHIFT functional and scan shift constraints
#   FLOW_DIR            folder of the level's stage scripts
#   BLACKBOXES          modules that synthesis keeps as instances (hardened blocks)
#   MACRO_LEFS          LEF views of macros and hardened blocks, such as
#                       build/cpr_tile/abstract/cpr_tile.lef from make abstract-cpr_tile
#   MACRO_LIBS_SS       Liberty views at SS, and MACRO_LIBS_FF at FF
#   DIE_WIDTH, DIE_HEIGHT, CORE_MARGIN_X, CORE_MARGIN_Y   outline in um
#   MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_LAYER signal and clock layers
#   TAP_DISTANCE, PLACE_DENSITY, SCAN_CHAINS
#   SYNTH_EFFORT, LEAK_PRICE, SLVT_SHARE_MAX              synthesis settings
#   FLOORPLAN_SCRIPTS, SCAN_SWAP_SCRIPTS, GLOBAL_PLACE_SCRIPTS,
#   SCAN_STITCH_SCRIPTS, PLACE_SCRIPTS, CTS_SCRIPTS, GLOBAL_ROUTE_SCRIPTS,
#   ROUTE_SCRIPTS, FILL_SCRIPTS
#                       scripts that each stage sources, in order; ROUTE_SCRIPTS
#                       is the detailed route
#   REPAIR_REACHABLE    1 to repair the ends within reach where others cannot meet
#   SETUP_MARGIN, HOLD_MARGIN                             repair margins in ps
#   MACRO_GDS, GDS_ALLOW_EMPTY                            optional, layouts of macros
#                       and the cells that may stay empty in the GDS
#   ABSTRACT_FROM       stage whose database gives the LEF and Liberty views
#   UTIL_TARGET, UTIL_TOLERANCE, PIN_RULES                targets of the floorplan check
#   PICTURE_GROUPS      instance name prefixes that the placement picture colours
#   MACRO_HALO, MACRO_ORIENTS                             optional, for levels with macros
# A stage with an empty script list passes its database on unchanged.

TOP := cpr_tile
FLOW_DIR := flow/cpr_tile
export FLOW_DIR

RTL_FILES := rtl/cpr_pkg.sv rtl/clock_gate.sv rtl/cpr_booth_code.sv rtl/cpr_booth_rows.sv \
  rtl/cpr_adder_tree.sv rtl/cpr_lane.sv rtl/cpr_block_sum.sv rtl/cpr_exchange.sv rtl/cpr_window.sv \
  rtl/cpr_cordic.sv rtl/cpr_unwrap.sv rtl/cpr_sine_table.sv rtl/cpr_derotator.sv rtl/cpr_tile.sv

SDC_FUNC := constraints/cpr_tile.func.sdc
SDC_SHIFT := constraints/cpr_tile.shift.sdc

BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS_SS :=
MACRO_LIBS_FF :=

# synthesis
SYNTH_EFFORT := medium
LEAK_PRICE := 0.04
SLVT_SHARE_MAX := 35

# outline
# The timed run at 63.072 x 126.09 um placed 5,416 um2 of cells (taps, port
# buffers, scan flops and clock gates in). At 68% that asks for a core of
# 7,965 um2, so a die of 1 x 2 with a 1.08 um margin is 64.7 um wide.
# Snapped to 150 x 0.432 um, where every track layer repeats along the row,
# and to 480 rows of 0.27 um, the die is 64.8 x 129.6 um and the core
# 62.64 x 127.44 um.
DIE_WIDTH := 64.8
DIE_HEIGHT := 129.6
CORE_MARGIN_X := 1.08
CORE_MARGIN_Y := 1.08

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MIN_CLOCK_LAYER := M4

# taps, placement and scan
TAP_DISTANCE := 25
PLACE_DENSITY := 0.70
SCAN_CHAINS := 8

# stages
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/power.tcl $(FLOW_DIR)/pins.tcl
SCAN_SWAP_SCRIPTS := flow/common/scan_swap.tcl
GLOBAL_PLACE_SCRIPTS := $(FLOW_DIR)/global_place.tcl
SCAN_STITCH_SCRIPTS := flow/common/spares.tcl flow/common/scan_stitch.tcl
PLACE_SCRIPTS := $(FLOW_DIR)/place.tcl
CTS_SCRIPTS := $(FLOW_DIR)/cts.tcl
GLOBAL_ROUTE_SCRIPTS := $(FLOW_DIR)/global_route.tcl
ROUTE_SCRIPTS := $(FLOW_DIR)/route.tcl $(ROUTED_REPAIR) $(FLOW_DIR)/late_clock.tcl flow/common/route_report.tcl
FILL_SCRIPTS := $(FLOW_DIR)/fill.tcl flow/common/route_report.tcl
ABSTRACT_FROM := route

# spare cells
# A 3 x 7 grid of clusters over the core puts every cell within 13.9 um
# of a cluster's middle (half the 20.9 x 18.2 um pitch on each axis), and
# its 21 clusters of 14 cells are 0.9% of the tile's 33,700 logic cells.
SPARE_GRID := 3 7
SPARE_CLOCK_PORT := clk
SPARE_REACH := 15

# repair
# The wrap slots' bound leaves a few ends that repair cannot meet, so it
# goes on past them. The layout stages time as sign-off does, and the setup
# margin covers what is left between the two: the router's timer picks
# another reference register for the port delays and extracts its own
# wires, which read the wrap slots' ends up to 5 ps apart. Hold is repaired
# to 15 ps, so that the paths into the tile take their hold inside it. The
# tile's hold buffers then stay near 3% of its area, and the top, whose
# share is nearer its limit, pads fewer of the paths into the tiles.
REPAIR_REACHABLE := 1
SETUP_MARGIN := 5

# Timed as sign-off times them, the wrap slots came out 2 to 8 ps short:
# placement split the two OA222 levels before the exchange registers, or
# pulled a slot's OR gate off its straight path toward the register of the
# tile's own word. Placement therefore works against a slot bound and slot
# output delays this much tighter, and the ends that stay short after the
# routed repair get a late clock (flow/cpr_tile/late_clock.tcl).
WRAP_MARGIN := 8
LEVEL_INPUTS := $(FLOW_DIR)/wrap_margin.tcl
HOLD_MARGIN := 15

# placement picture
PICTURE_GROUPS := g_lane[0] g_lane[1] g_lane[2] g_lane[3] g_lane[4] u_block_sum u_exchange \
  u_window u_cordic u_unwrap g_derotator g_fine_delay

# floorplan check
UTIL_TARGET := 68
UTIL_TOLERANCE := 3
PIN_RULES := $(FLOW_DIR)/pin_rules.txt
