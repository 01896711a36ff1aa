# STERNA-CSC sign-off configuration of the 133 MHz base layout of release 1.3
# Its function is that of release 1.2: make GRADE=133 builds it from a copy of
# the sources with eco/error_count.patch reversed, in build/base/src.
include = ["signoff/sterna_csc.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_133.toml"]
design = "build/base/design.json"
patience = 3

[files]
synth = "build/synth/sterna_csc.v"
def = "build/flow/final/sterna_csc.def"
gds = "build/flow/final/sterna_csc.gds"
