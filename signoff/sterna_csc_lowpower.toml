# STERNA-CSC sign-off configuration of the low-power revision
# The compact derivative's outline, pins and constraints, built from the
# mainline RTL with the low-power SRAM wrapper in its own folder,
# build/lowpower (make GRADE=lowpower).
include = ["signoff/sterna_csc_lowpower.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_133.toml", "signoff/sterna_csc_faults.toml"]
design = "design_lowpower.json"
patience = 3

[files]
synth = "build/lowpower/synth/sterna_csc.v"
def = "build/lowpower/flow/final/sterna_csc.def"
gds = "build/lowpower/flow/final/sterna_csc.gds"

# An address register that also loads in the cycle after an access
[[fault]]
patch = "tests/faults/reuse_address_after_access.patch"
fails = "bench:run/test=workload"

# A write that keeps the mark, read back at the address written last
[[fault]]
patch = "tests/faults/reuse_held_after_write.patch"
fails = "bench:run/test=edges"

# A mark set by an access in scan mode, which the lockstep run shows after a
# scan capture in a paused tile
[[fault]]
patch = "tests/faults/reuse_held_in_scan.patch"
command = "make reuse-lockstep-sim"
says = "BENCH FAIL mismatch in scenario j"

# An address compare without the range row's top bit
[[fault]]
patch = "tests/faults/reuse_address_range_bit.patch"
command = "make reuse-lockstep-sim"
says = "BENCH FAIL mismatch in scenario b"
