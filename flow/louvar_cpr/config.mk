# louvar_cpr settings

TOP := louvar_cpr
FLOW_DIR := flow/louvar_cpr

RTL_FILES := \
  rtl/cpr_pkg.sv \
  rtl/clock_divider.sv \
  rtl/clock_mux.sv \
  rtl/sram_2p_64x64.sv \
  rtl/cpr_sine_table.sv \
  rtl/cpr_feeder.sv \
  rtl/cpr_delay_line.sv \
  rtl/cpr_wrap_register.sv \
  rtl/cpr_quadrant.sv \
  rtl/cpr_slip.sv \
  rtl/cpr_axi.sv \
  rtl/cpr_revision.sv \
  rtl/cpr_config.sv \
  rtl/cpr_tile.sv \
  rtl/louvar_cpr.sv

SDC_FUNC := constraints/louvar_cpr.func.sdc
SDC_SHIFT := constraints/louvar_cpr.shift.sdc

# hardened tile and register files
# The tile is kept as an instance, timed by the views of its own placed run.
# TILE_VIEWS may point at other views of the same tile while those are made.
BLACKBOXES := cpr_tile
TILE_VIEWS ?= build/cpr_tile/abstract
SRAM_MASTER := fakeregfile_64x64
MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef $(TILE_VIEWS)/cpr_tile.lef
MACRO_LIBS_SS = $(TILE_VIEWS)/cpr_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
MACRO_LIBS_FF = $(TILE_VIEWS)/cpr_tile_ff.lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# synthesis
SYNTH_EFFORT := medium
SLVT_SHARE_MAX := 35
LEAK_PRICE := 0.04

# outline
# The die follows the tile outline, which floorplan.tcl reads from the tile's
# LEF, with the strips and columns below around the row of eight tiles. The
# die figures are what that gives for a 64.8 x 129.6 um tile, and the
# floorplan stops if the tile's LEF gives another die.
DIE_WIDTH := 612.576
DIE_HEIGHT := 184.95
CORE_MARGIN_X := 1.08
CORE_MARGIN_Y := 1.08

# West column: AXI pins, slave, divider and the first configuration stages.
WEST_COLUMN := 20.0
# East column: scan outputs and the ties of tile 7's westbound inputs.
EAST_COLUMN := 10.0
# South strip: symbol pins, input registers, pilot pick and the second
# configuration stage, under the tiles' input pins.
SOUTH_STRIP := 15.0
# North strip: 3 um to the register files, their 28 um, and 9 um for the
# output registers under the symbol pins.
NORTH_STRIP := 40.0
TILE_CHANNEL := 9.0
TILE_CHANNEL_MAX := 10.0

# register files
SRAM_GAP := 3.0
SRAM_KEEPOUT := 5.0

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER := M4

# taps
TAP_DISTANCE := 25

# power grid
# M7 straps cross the tile's M6 supply pins. At a pitch of 3.6 every register
# file has an M7 strap of each net over its M6 straps, and the straps of both
# nets take 30% of the M7 width, 40% of its tracks with their spacing. The
# kit allows M7 up to 0.64 um wide. The DSP's M8 straps cross the block
# FEED_PITCH apart and join each M7 strap there. Fed instead at single
# points on a 20 um grid, as bumps would feed it, the top's own check read
# 3.5% on VDD and 4.2% on VSS, before the strips had their second M5 set.
M7_STRAP_WIDTH := 0.544
M7_STRAP_PITCH := 3.6
FEED_PITCH := 20.0

# scan
# Chains 0 to 7 cross the tiles in the RTL, and the top stitches its own
# flops into the four chains after them. The divider register is clocked
# from the first levels of the tree, so it starts its chain behind a lockup
# latch.
SCAN_CHAINS := 4
SCAN_FIRST_CHAIN := 8
SCAN_LOCKUP_FLOPS := u_clock_divider.divided*
SCAN_OUT_BUFFER_LEVEL := centre

# placement
PLACE_DENSITY := 0.60

# spare cells
# Two clusters of 14 stand at the middle of the registers of the AXI
# slave, the slip detector and the quadrant unit, 20 gates and 4 flops
# within SPARE_UNIT_REACH of each. Those six also serve the west column,
# the middle channel and the middle of the north strip. The south strip
# gets two, the outer north strip two and the east column one: 11
# clusters, 154 cells, 1.4% of the top's 11,000 cells.
SPARE_UNITS := u_axi u_slip u_quadrant
SPARE_UNIT_CLUSTERS := 2
SPARE_STRIPS := south 2 north 2 east 1
SPARE_ROW_MASTER := cpr_tile
SPARE_CLOCK_PORT := clk
SPARE_UNIT_REACH := 30
SPARE_UNIT_GATES := 20
SPARE_UNIT_FLOPS := 4

# clock tree
# The symbol input registers get a subtree of their own that clocks them
# INPUT_CLOCK_EARLY ps ahead of the other registers at the fast corner.
# At 60 they came 155 ps ahead of the latest register at the slow corner,
# over the 120 ps of skew that a clock may have, and at 45 119 ps. At 40
# the flat check read 121.5 ps once two of the tiles' wrap registers were
# clocked late, so they take 36 and hold repair covers the rest.
INPUT_REGISTERS := u_feeder.word_*
INPUT_CLOCK_EARLY := 36

# repair
# Hold is repaired to HOLD_MARGIN ps at global routing and again, on the
# ends under it, after detailed routing. With the layout stages timing the
# ports as sign-off does, sign-off read 8.75 ps of hold where the flow
# read 10.11 ps at a margin of 10, and the hold buffers then took 7.99% of
# the cell area, over the 7% allowed. A margin of 5 keeps sign-off's hold
# above 3 ps.
HOLD_MARGIN := 5
# Setup is repaired to SETUP_MARGIN ps after detailed routing. Sign-off read
# the top's paths 2 to 3% slower than the flow on the same layout (the
# release 2.0 working build: the flow +5.13 ps, sign-off -4.31 ps at SS on
# the same rst_n path, with the same reference register 11 ps later), so
# 12 ps leaves about 2 ps over that.
SETUP_MARGIN := 12

# divider clock
# The divider's clock buffer hangs on the net of the first tree levels that
# brings axi_clk nearest the core clock, behind a repeater for every
# DIVIDER_REPEAT um of the way, and only where the chain's inputs keep
# within DIVIDER_SLEW ps at SS on placement estimates.
DIVIDER_REPEAT := 150
DIVIDER_SLEW := 120
# The slip clear register, far from the other AXI registers, hangs on its
# branch behind such a chain too. With SLIP_CLEAR_BUFFER at 1 a buffer
# beside it drives its clock pin and the chain ends at the buffer, within
# DIVIDER_SLEW; at 0 the pin ends the chain, within SINK_SLEW ps at SS
# (sign-off allows 60 at TT; with the pin on a far net of its branch it
# read 76.8). The pin alone within 60 ps took a net 46 ps after the core
# registers, and its paths into the slip counters missed by 26 ps in the
# flow; the buffer took one 22 ps after them, and the flow ended at +12.1.
SINK_SLEW := 60
SLIP_CLEAR_BUFFER := 1
# SLIP_COUNTER_CELL, when set, clocks the slip counters (SLIP_COUNTERS) one
# buffer of that cell later than the registers around them. A trial with
# BUFx4 ended the flow at +11.6 ps, no better, so it stays off.
SLIP_COUNTERS := u_slip.slip_plus* u_slip.slip_minus* u_slip.slip_half*
SLIP_COUNTER_CELL :=

# The routed repair keeps SLEW_MARGIN percent of each slew and load limit.
SLEW_MARGIN := 10

export WEST_COLUMN EAST_COLUMN SOUTH_STRIP NORTH_STRIP TILE_CHANNEL TILE_CHANNEL_MAX
export SRAM_MASTER SRAM_GAP SRAM_KEEPOUT M7_STRAP_WIDTH M7_STRAP_PITCH FEED_PITCH
export SCAN_FIRST_CHAIN SCAN_LOCKUP_FLOPS SCAN_OUT_BUFFER_LEVEL INPUT_REGISTERS INPUT_CLOCK_EARLY
export DIVIDER_REPEAT DIVIDER_SLEW SINK_SLEW SLEW_MARGIN SLIP_CLEAR_BUFFER SLIP_COUNTERS SLIP_COUNTER_CELL

# stages
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/power.tcl
SCAN_SWAP_SCRIPTS := flow/common/scan_swap.tcl
GLOBAL_PLACE_SCRIPTS := $(FLOW_DIR)/global_place.tcl
SCAN_STITCH_SCRIPTS := flow/common/spares.tcl $(FLOW_DIR)/revision.tcl flow/common/scan_stitch.tcl
PLACE_SCRIPTS := $(FLOW_DIR)/place.tcl
CTS_SCRIPTS := $(FLOW_DIR)/hold_repair.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/input_report.tcl
GLOBAL_ROUTE_SCRIPTS := $(FLOW_DIR)/hold_repair.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/input_report.tcl
ROUTE_SCRIPTS := $(FLOW_DIR)/hold_repair.tcl $(FLOW_DIR)/route.tcl flow/common/route_report.tcl
FILL_SCRIPTS := $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/input_report.tcl flow/common/route_report.tcl
ABSTRACT_FROM := place

# GDS
# The register file has no drawn view in the kit and stays an empty cell.
MACRO_GDS := build/cpr_tile/gds/cpr_tile.gds
GDS_ALLOW_EMPTY := $(SRAM_MASTER)

# floorplan check
# No utilization is specified for the top; the band holds its strips near
# the 8% that the placed floorplan gives.
UTIL_TARGET := 10
UTIL_TOLERANCE := 6
PIN_RULES := $(FLOW_DIR)/pin_rules.txt
