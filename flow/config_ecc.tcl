# Flow settings of the SECDED derivative, read after config.tcl
# The derivative keeps the 133 MHz grade's ports, pin order, edges, banking
# and constraints with 256x64 macros. Its floorplan plan and the figures it
# rests on are in the flow guide (SECDED derivative).

# Gated spare flops, chains' tails, Metal2 holds and constraint reading
source $flow_dir/config_spares.tcl

# Line store
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_slow_lib $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib
set macro_fast_lib $platform_dir/lib/${macro_master}_fast_1p32V_m55C.lib

# Outline frozen at RTL freeze
# The frozen RTL's netlist, 554,203 um2 of cells with every flop as its scan
# twin and 745,444 um2 of macros, gave 3,996 sites by 338 rows under the
# 53 % rule at aspect 1.5 (53.03 %). The die, 1,938.24 by 1,300.32 um, is
# the specification's bound on this derivative.
set frozen_sites 3996
set frozen_rows 338

# Macro channels
# A mouth carries both macros' 64-bit read words, the shared write bus, the
# addresses and the controls of its bank, about 364 nets, and routes cleanly
# on up to 65 % of its tracks. That needs 560 tracks, 280 on each of Metal3
# and Metal5, so a channel of at least 117.6 um (119.36 um on the row grid).
set channel_min_height 117.6
set channel_planned_nets 364
set channel_planned_share 0.65

# Channel mouths
# The compact derivative's remedies for nets that cross a mouth for no
# reason of the function (run 33): capture registers at their pins from the
# start, wide tie, scan enable and reset nets unbuffered until placement, a
# tie cell beside each tied pin and one scan loop through each channel.
set capture_registers_first 1
set channel_wide_loads 64
set tie_beside_pin 1
set scan_channel_loops 1
set channel_margin 8.0
set channel_max_density 28

# Centre column beside the back-to-back macros
# The lower banks' read words rise through it to the select stage at the
# upper mouths, and the write bus of the lower banks comes down through it.
# Without a cap the cells there took the tracks that these buses need, and
# global route overflowed it by 110 tracks (run 45).
set neck_max_density 30

# Spare cells
# Two points in the centre column on each row of the grid, 20 um clear of
# the keep-out of the mouths and symmetric about the die's middle, and
# twelve on each row over the north band.
set spare_origin {61.6 17.0}
set spare_pitch {165.0 250.0}

# Repair on the routed layout
# The margins are judged on each mode and corner timed alone in OpenROAD's
# timer, as sign-off times them, because the router's timer reads port to
# port paths about 0.15 ns worse (run 49). The released layouts keep their
# judgement, so that they rebuild unchanged.
set eco_judge_by_scene 1

# Routing
# As in the compact derivative: the spare pins released before antennas are
# repaired, and the scan enable leaves into spare clock gates on the layers
# of a metal-only patch.
set spare_pins_mend_first 1
set spare_gate_layers Metal2-Metal3
