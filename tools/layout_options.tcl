# Router options of its own

# Bound the clock trees
# The tree builder spends skew on setup unless its skew is bounded, and aims
# the slew at its leaves by the libraries' pace unless a limit is given.
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_slew]

# Repair nets of ports under case analysis too
set repair_case_port_options [list -case_ports]

# Pad only the ends that miss the hold margin on the routed layout
# Hold repair otherwise also pads ends that meet the margin narrowly, and each
# of those cells reroutes nets that meet every check.
set eco_hold_options [list -hold_missed_only]

# Keep nets on a range of routing layers
# The database keeps the range, so later stages and new buffers' nets keep to it.
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
