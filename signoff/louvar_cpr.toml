# Louvar-CPR top: sign-off configuration
include = "signoff/louvar_cpr.limits.toml"
design = "design.json"

[files]
synth = "build/louvar_cpr/synth/louvar_cpr.v"
def = "build/louvar_cpr/route/final.def"
gds = "build/louvar_cpr/gds/louvar_cpr.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
