# ECO trial of the partition

# The frozen check alone judges the trial against the final layout. It is not part of the
# release.
include = "signoff/rbp_port.limits.toml"
design = "designs/rbp_port.json"

[vars]
trial = "build/eco_trial/rbp_port/trial"

[files]
def = "$trial.def"

[frozen]
start = "build/rbp_port/final.def"
keep = ["base_layers"]

# SRAMs, which the layouts place
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
