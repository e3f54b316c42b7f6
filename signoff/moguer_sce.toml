# ----------------------------------------------------------------------------
# moguer_sce.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/moguer_sce.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/moguer_sce.synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
