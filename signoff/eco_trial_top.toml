# ECO trial of the block top

# The frozen check alone judges the trial against the final layout. It is not part of the
# release.
include = "signoff/rbp_top.limits.toml"
design = "design.json"
# The block is large, as in its own configuration
patience = 3

[vars]
trial = "build/eco_trial/rbp_top/trial"
port_views = "build/rbp_port"

[files]
def = "$trial.def"

[frozen]
start = "build/rbp_top/final.def"
keep = ["base_layers"]

# Hardened partition
[[macro]]
name = "rbp_port"
lef = "$port_views/rbp_port.lef"
lib = { slow = "$port_views/rbp_port_ss.lib", typical = "$port_views/rbp_port_tt.lib", fast = "$port_views/rbp_port_ff.lib" }
