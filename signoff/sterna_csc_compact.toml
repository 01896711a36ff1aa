# STERNA-CSC sign-off configuration of the compact derivative
# The mainline function at the 133 MHz grade's constraints on the smaller
# outline, built from the mainline RTL in its own folder, build/compact
# (make GRADE=compact).
include = ["signoff/sterna_csc_compact.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_133.toml", "signoff/sterna_csc_faults.toml"]
design = "design_compact.json"
patience = 3

[files]
synth = "build/compact/synth/sterna_csc.v"
def = "build/compact/flow/final/sterna_csc.def"
gds = "build/compact/flow/final/sterna_csc.gds"

# A TILE_COUNT that saturates at 0xFFFF, read after the 65,536th tile
# The wrap bench takes about 7 minutes and the fault runs it twice, so it is
# tried in release runs of this configuration alone. All three configurations
# share rtl/, and make signoff runs the bench itself.
[[fault]]
patch = "tests/faults/tile_count_saturates.patch"
command = "make tile-count-sim"
says = "BENCH FAIL TILE_COUNT reads 65535 after 65536 tiles, 0 expected"
release = true
