# Flow settings of the low-power revision, read after config.tcl
# The revision keeps the compact derivative's outline, pins, macros, spares
# and settings, so it reads that derivative's file first. Its power plan is
# in the specification (Power plan), and its runs in the flow guide
# (Low-power revision).
source $flow_dir/config_compact.tcl


# Clock skew
# At the compact derivative's bound of 0.15 ns the tree came out with 188 ps
# of skew, and the worst register path, in the coordinate CORDIC, lost
# 0.150 ns of it: its capture register, behind a clock gate, was clocked
# before its launching valid bit. The repair on the routed layout stopped at
# +0.093 ns and the filled layout at +0.094 ns, under the 0.10 ns margin
# (run 41). A bound of 0.10 ns gave 137 ps and +17 ps at global route.
set clock_max_skew 0.10

# Hold aim of the repair on the routed layout
# With the tree at that bound the worst hold, into a macro's address pins at
# the fast corner, stood at +0.056 ns after the repair and at +0.050 ns with
# the fill grounded on the clock nets, which reaches A_CLK later (run 41).
# The repair therefore pads the ends under 0.07 ns here, so that the filled
# layout keeps the 0.05 ns margin.
set eco_hold_fill_allowance 0.02
