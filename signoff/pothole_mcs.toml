include = "signoff/pothole_mcs.common.toml"
design = "design.json"

[files]
synth = "build/synth/pothole_mcs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS
# Both kit macros ship a typical view only; the project's models replace the
# kit's, which ORs writes and has none for the 64x28.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[rebuilt]]
committed = "views/pothole_mcs.lef"
built = "build/views/pothole_mcs.lef"

[[rebuilt]]
committed = "views/pothole_mcs_*.lib"
built = "build/views/pothole_mcs_*.lib"
