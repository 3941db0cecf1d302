# Louvar-CPR top after ECO 3: sign-off configuration
include = ["signoff/louvar_cpr.limits.toml", "signoff/louvar_cpr.power.toml"]
design = "build/louvar_cpr_eco3/design.json"

[[mode]]
name = "func"
sdc = ["constraints/louvar_cpr.func.sdc", "constraints/louvar_cpr_eco3.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/louvar_cpr.shift.sdc"]

[files]
synth = "build/louvar_cpr_eco3/synth/louvar_cpr.v"
def = "build/louvar_cpr_eco3/eco_route/eco_route.def"
gds = "build/louvar_cpr_eco3/eco_gds/louvar_cpr.gds"

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/abstract/cpr_tile.lef"
gds = "build/cpr_tile/gds/cpr_tile.gds"
report = "build/cpr_tile/signoff_full/report.json"
lib = { slow = "build/cpr_tile/abstract/cpr_tile_ss.lib", typical = "build/cpr_tile/abstract/cpr_tile_tt.lib", fast = "build/cpr_tile/abstract/cpr_tile_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains 8 to 11 are added after the floorplan; the RTL ties those scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch behind the divider register, added by the scan stitch in the chain that the divider starts (chain 9 or 10, as placement falls). The divider is clocked from the first levels of the tree, so the latch, open while clk is low, hands its bit to the next flop half a cycle later"

[[timing.offset]]
name = ["u_feeder.word_*"]
reason = "the symbol input registers are clocked about 40 ps ahead of the mean arrival at the fast corner on purpose. Their inputs may change at the mean arrival, and the early edge keeps their hold without buffers"

[[timing.offset]]
name = ["u_clock_divider.divided*"]
reason = "the divider register is clocked from the first levels of the tree, about 300 ps ahead of the mean, so that axi_clk reaches the AXI registers beside the core clock's. Its only port path is its scan input"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bit 0 of a response is 0 for OKAY and for SLVERR alike, the only responses that the slave gives; bit 1 comes from a flop"

# scan_in carries a false path for setup in functional mode, which the
# search takes for an asynchronous input.
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data reach only the scan inputs of flops, which functional mode never selects with scan_en held low; the shift mode times scan_in against the shift clock"

# Faults of ECO 3, planted in the ECO's patched copy of the RTL. ECO 2's
# stay in its own configuration.
[[fault]]
patch = "tests/faults/eco3_mend_removed.patch"
fails = "bench:run/test=reset_both"

[[fault]]
patch = "tests/faults/eco3_awready_ungated.patch"
fails = "bench:run/test=reset_both"

[[fault]]
patch = "tests/faults/eco3_rvalid_ungated.patch"
fails = "bench:run/test=reset_both"

[[fault]]
patch = "tests/faults/eco3_bvalid_not_reset.patch"
fails = "bench:run/test=reset_axi"

[[fault]]
patch = "tests/faults/eco3_revision_two.patch"
fails = "bench:run/test=workload"

# ECO 3 starts from a copy of ECO 2's routed layout and changes metal
# alone: the revision field, and the spare gates that hold the handshake
# outputs low in the AXI reset wired in. No cell is added, removed, moved
# or resized, and the fillers stay.
[frozen]
start = "build/louvar_cpr_eco3/start/eco_route.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
