# Louvar-CPR tile master: sign-off configuration
include = ["signoff/cpr_tile.limits.toml", "signoff/cpr_tile.power.toml"]
design = "designs/cpr_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/fill/fill.def"
gds = "build/cpr_tile/gds/cpr_tile.gds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test logic of its own; scan_en opens its clock gates, and the port stays for the row's common pin plan"

# tile_index is a strap and the wrap slots are on clk, but both carry a
# set_max_delay, which the search takes for an asynchronous input.
[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "tied to each copy's own constant at the top; never switches in use"

[[crossing]]
scheme = "other"
from = ["eb_wrap_in", "wb_wrap_in"]
reason = "wrap slots driven on clk by a register of another tile or of the middle channel; the set_max_delay only bounds the slot's real arrival at its last tile, derived in the tile's SDC"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; the RTL ties scan_out low"

# port budgets from the row's floorplan, derived in the tile's SDC
[[timing.port]]
name = ["eb_sum1_in*", "wb_sum1_in*", "eb_angle_in*", "scan_in*"]
modes = ["func"]
input_ns = [0.015, 0.165]

[[timing.port]]
name = ["eb_sum2_in*", "wb_sum2_in*"]
modes = ["func"]
input_ns = [0.015, 0.275]

[[timing.port]]
name = ["eb_wrap_in*", "wb_wrap_in*"]
modes = ["func"]
input_ns = [0.015, 0.055]

[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func"]
input_ns = [0.015, 0.100]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "cfg_*", "lane_quadrant*", "dly_data*"]
modes = ["func"]
input_ns = [0.015, 0.270]

[[timing.port]]
name = ["tile_index*"]
modes = ["func"]
input_ns = [0.015, 0.015]

[[timing.port]]
name = ["eb_sum1_out*", "wb_sum1_out*", "eb_angle_out*", "scan_out*", "eb_wrap_out*", "wb_wrap_out*"]
modes = ["func"]
output_ns = [0.0, 0.4967]

[[timing.port]]
name = ["eb_sum2_out*", "wb_sum2_out*"]
modes = ["func"]
output_ns = [0.0, 0.3867]

[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["angle*", "increment*"]
modes = ["func"]
output_ns = [0.0, 0.230]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.3, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

