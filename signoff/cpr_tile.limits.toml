# Louvar-CPR tile master: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                   # twice the planned 35,000 cells of the tile

[limits]
ir_drop_pct = 1.0               # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667              # 1.5 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# outline, fixed at the RTL freeze
# The core for 68% utilization of the frozen tile is 7,990 um2, which gives a
# die of 64.8 x 129.6 um, one wide by two tall.
[[goal]]
figure = "die_area_um2"
max = 8400

[[goal]]
figure = "tile_aspect"          # one wide by two tall
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01
