# Louvar-CPR top: sign-off configuration
include = ["signoff/louvar_cpr.limits.toml", "signoff/louvar_cpr.power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/louvar_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/louvar_cpr.shift.sdc"]

[files]
synth = "build/louvar_cpr/synth/louvar_cpr.v"
def = "build/louvar_cpr/route/route.def"
gds = "build/louvar_cpr/gds/louvar_cpr.gds"

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/abstract/cpr_tile.lef"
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
