# STERNA-CSC sign-off configuration of the trial patch on a gated spare flop
# A scratch layout of the compact derivative, never released: bit 2 of the
# APB startup count moved onto a gated spare flop and spare gates in metal
# (make trial-layout, eco/spare_flop_trial.tcl). Its function is the
# mainline's, so the derivative's synthesized netlist is the reference.
include = ["signoff/sterna_csc_compact.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_133.toml"]
design = "design_compact.json"
patience = 3

# The folders of the base and of the trial
# make trial-signoff gives them for the base it was asked for.
[vars]
base = "build/compact"
trial = "build/compact_trial"

[files]
synth = "$base/synth/sterna_csc.v"
def = "$trial/flow/final/sterna_csc.def"
gds = "$trial/flow/final/sterna_csc.gds"

# Metal and vias only, from Via2 down
# The base's cells and their places, its pins and outline, and every layer
# from Via3 up stand as they were made.
[frozen]
start = "$base/flow/final/sterna_csc.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the trial rewires spare cells of the base on Metal1 to Metal3 alone"

# Nothing added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
