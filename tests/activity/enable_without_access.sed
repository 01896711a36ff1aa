# Macro enabled at every edge but those of the mbist_en change (mutant 29)
# An edge with no fetch read or bus access then loads the mark with 0 and
# the address register with the fetch address, so every other repeated read
# goes to the macro. The outputs stay those of the mainline.
s/^      if (bus_select) begin$/      enable_d = 1'b1; if (bus_select) begin/
