# STERNA-CSC sign-off configuration
include = ["signoff/sterna_csc.limits.toml", "signoff/sterna_csc_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sterna_csc.v"
def = "build/flow/final/sterna_csc.def"
gds = "build/flow/final/sterna_csc.gds"
