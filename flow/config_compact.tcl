# Flow settings of the compact derivative, read after config.tcl
# The derivative runs the mainline function at the 133 MHz grade's
# constraints on a smaller outline, with the same ports, pin order, edges and
# macros. Its floorplan plan and the figures it assumes are in the flow
# guide (Compact derivative).

# Shared with the 150 MHz grade: gated spare flops at the chains' tails, the
# channel keep-out, Metal2 held over open spare pins, and each mode's
# constraints read with that mode current. Nothing of the 150 MHz grade's own
# file is read here, so a change made for that grade alone leaves this
# layout as it is.
source $flow_dir/config_spares.tcl

# Outline
# At least 65 % starting utilization at aspect 1.5 from the mainline
# netlist: whole sites and rows no more than the rule gives, so the
# utilization is at least the target, and the die held to the
# specification's bound of 1,680,000 um2.
set target_utilization 0.65
set outline_utilization_floor 1
set die_area_max 1680000
# Outline frozen at its first layout
# The mainline netlist at 7.5 ns, 490,298 um2 of cells with every flop as
# its scan twin and 566,799 um2 of macros, gave 3,253 sites by 275 rows
# (65.13 %). Later netlists keep it, so that pins, macros and spares stay.
set frozen_sites 3253
set frozen_rows 275

# Macro channels
# The nets across a channel's mouth were counted on the global routes of the
# 150 MHz grade (run 25): 195 to 251 on Metal3 and Metal5, the read and
# write buses, addresses and controls of the two macros that face it, on 388
# tracks, where that grade routed clean at 63 to 65 %. A channel of at least
# 90 um gives 221 tracks on each of the two layers.
set channel_min_height 90.0
set channel_planned_nets 251
set channel_planned_share 0.65

# Placement
# The logic takes about 55 % of the rows beside the macros once repaired, so
# global placement spreads to 70 %. The wrappers' registers fill 23 to 30 %
# of a channel, and at the 60 % of both grades the first placement put 61
# cells of the patch writer and 94 other cells of the centre column into the
# upper west channel, whose mouth then carried 367 nets, and global route
# overflowed by 1,180 tracks around it. At 40 % the patch writer's write
# data registers and other logic of the centre column still came into the
# lower channels, and 28 % keeps them out (run 33, trials 4 and 8a).
set place_density 0.70
set channel_max_density 28
# With the channels kept clear, global route still overflowed by 708 tracks,
# 415 of its congested edges upright in the centre column beside the
# back-to-back macros, one or two tracks over on most, where the upper
# macros' read data, the MBIST and write data buses and the select stage's
# outputs pass. The cells there are thinned out during global placement like
# those of a channel, so that their own nets leave those tracks to the buses.
# With the mouths cleared, most of what global route left over ran upright
# beside the west column there, the upper west macros' read data on its way
# down to the select stage and the MBIST read register, and 30 % gave it room
# (run 33, trials 11 and 12).
set neck_max_density 30

# Spare cells
# A grid of 170 by 140 um from (18.6, 17) um puts two points in the centre
# column on each row of the grid, each cluster's block 20 um clear of the
# keep-out of the channels' mouths, which legalization took up to 12 um
# of, and keeps every row point within 180 um of a cluster. The grids tried
# before it left row points 182 to 234 um from a cluster, or cells of the
# mouth clusters inside the keep-out.
set spare_origin {18.6 17.0}
set spare_pitch {170.0 140.0}

# Power grid
# The TopMetal1 straps are centred on the narrower core, 21 of each supply,
# where the offset of both grades left the east 73.6 um without VDD.
set top_strap_offset 4.72

# Routing
# The Metal2 holds over open spare pins left three wires too short beside
# held pins of spare tie nets in the 150 MHz grade, so its route never closed
# and the router skipped its own antenna repair. The flow's repair then
# bridged every net within 30 % of the limit, 128 nets, 57 of them over it.
# Here the pins are released and the route mended before antennas are
# checked.
set spare_pins_mend_first 1
# The nets into the spare clock gates' GATE stay on Metal2 and Metal3, the
# layers of a metal-only patch, so that a patch which takes GATE off its net
# routes that net again. A net that reaches higher keeps its wires less a
# cut stub, and on the layout of release 1.5 the cut left Metal2 on or
# beside the pin, or a piece under the minimum area, at 12 of 41 gates.
set spare_gate_layers Metal2-Metal3

# Channel mouths
# On the global routes of release 1.5 the lower west mouth carried 327 nets,
# 98 of them the read data of its two macros and 74 their write data,
# addresses and controls. Most of the rest were leaf nets of the tie, scan
# enable and reset trees, chain links and logic, built around the read data
# capture registers while global placement had them in the centre column,
# before the trees stage moved them to their macro pins (run 33). The
# capture registers now stand at their pins from the start, the wide nets
# stay unbuffered until placement, each tie cell stands beside its pin, and
# each chain takes a channel's flops in one loop.
set capture_registers_first 1
set channel_wide_loads 64
set tie_beside_pin 1
set scan_channel_loops 1
# Global placement leaves some of a channel's cells up to a few um over the
# macros' halos before they are legalized into the channel.
set channel_margin 8.0
