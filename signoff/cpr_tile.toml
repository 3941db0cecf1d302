# Louvar-CPR tile master: sign-off configuration
include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/route/route.def"
gds = "build/cpr_tile/gds/cpr_tile.gds"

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
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
