# STERNA-CSC sign-off configuration of the compact derivative
# The mainline function at the 133 MHz grade's constraints on the smaller
# outline, built from the mainline RTL in its own folder, build/compact
# (make GRADE=compact).
include = ["signoff/sterna_csc_compact.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_133.toml", "signoff/sterna_csc_faults.toml"]
design = "design_compact.json"
patience = 3

[files]
synth = "build/compact/synth/sterna_csc.v"
def = "build/compact/flow/final/sterna_csc.def"
gds = "build/compact/flow/final/sterna_csc.gds"
