# Louvar-CPR tile master: sign-off configuration
include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/route/final.def"
gds = "build/cpr_tile/gds/cpr_tile.gds"
