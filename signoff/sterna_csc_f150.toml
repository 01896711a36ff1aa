# STERNA-CSC sign-off configuration of the 150 MHz grade
# Built from the mainline RTL in its own folder, build/f150 (make GRADE=f150).
include = ["signoff/sterna_csc_f150.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_faults.toml"]
design = "design_f150.json"
patience = 3

[files]
synth = "build/f150/synth/sterna_csc.v"
def = "build/f150/flow/final/sterna_csc.def"
gds = "build/f150/flow/final/sterna_csc.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["flow/constraints/func_f150.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift_f150.sdc"]

# Timing bars of the project's own
# Crossings and reset ports are bounded to one functional clk period.
[timing]
max_delay_ns = 6.666
