# STERNA-CSC sign-off configuration of the metal-only ECO
# The ECO's function is the mainline's (rtl/, tb/, model/); its netlist, of the
# mainline RTL at 7.5 ns, comes from make eco, which builds the base first.
include = ["signoff/sterna_csc.limits.toml", "signoff/sterna_csc_common.toml", "signoff/sterna_csc_sram48.toml", "signoff/sterna_csc_133.toml", "signoff/sterna_csc_faults.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/eco/synth/sterna_csc.v"
def = "build/eco/flow/final/sterna_csc.def"
gds = "build/eco/flow/final/sterna_csc.gds"

# Metal and vias only, from Via2 down
# The base's cells and their places, its pins and outline, and every layer
# from Via3 up stand as they were made.
[frozen]
start = "build/flow/final/sterna_csc.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO rewires spare cells of the base on Metal1 to Metal3 alone"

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
