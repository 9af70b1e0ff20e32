# Feldspar-DPD sign-off configuration

include = "signoff/feldspar_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/feldspar_dpd.v"
def = "build/final/feldspar_dpd.def"
gds = "build/final/feldspar_dpd.gds"

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
