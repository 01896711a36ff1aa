# Settings shared by the layouts with gated spare flops
# The 150 MHz grade (config_f150.tcl) and the compact derivative
# (config_compact.tcl) both read this file after config.tcl and before their
# own settings. It holds what the two share: the spare cells and their clock
# gates, the chains' tails, the Metal2 holds over open spare pins and the
# reading of each mode's constraints. A change here moves both layouts; a
# setting that one layout needs for itself goes into that layout's own file.

# Spare cells
# Each spare flop sits behind a clock gate of its own, with one enable tied
# low through a tie cell of its cluster and the other on scan_en, so it
# shifts in scan and takes no clock in function mode. The cell ORs GATE and
# SCE, but sign-off's timer takes GCLK as constant whenever GATE is constant
# 0, whatever SCE does, which would leave the flops unclocked in the shift
# mode too. So scan_en drives GATE and the tie drives SCE, and a patch that
# uses the flop moves GATE to the cluster's tie-high net in metal.
set spare_clock_gate {sg13g2_slgcp_1 SCE GATE}
# Keep clusters this far from every macro channel, so they stay off the
# channels' read and write buses and out of their mouths.
set spare_channel_clearance 60.0

# Scan chains
# The spare flops take no clock in function mode, so a flop that followed one
# in a chain would have an untimed scan input there. Each chain of their clock
# ends with a run of spare flops instead.
set scan_spares_last 1

# Routing
# Metal2 is held free over every open spare pin while the base is routed, and
# no farther, so that a metal-only patch can land a via on each pin.
set spare_pin_keepout {Metal2 0.0}

# Constraints
# Port delays count from the registers' mean clock arrival, which the timer
# measures in the current mode. The spare flops have no clock in function
# mode, so each mode's constraints are read again with that mode current
# (read_mode_constraints in common.tcl), lest a spare flop's clock pin become
# the function mode's reference.
set sdc_mode_current 1
