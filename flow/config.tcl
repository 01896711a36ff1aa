# Flow settings for sterna_csc

# Design
set design sterna_csc
set threads 8

# Folders
set flow_dir [file dirname [file normalize [info script]]]
set build_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set build_dir $::env(FLOW_DIR)
}
set synth_dir build/synth
if {[info exists ::env(SYNTH_DIR)]} {
  set synth_dir $::env(SYNTH_DIR)
}
set netlist $synth_dir/$design.v

# Constraints by mode, the first mode is the main one
set sdc_files [list func flow/constraints/func.sdc shift flow/constraints/shift.sdc]
if {[info exists ::env(FLOW_SDC_FILES)]} {
  set sdc_files $::env(FLOW_SDC_FILES)
}

# Kit views
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script $platform_dir/setRC.tcl

# Extraction of the routed layout
# The kit's rules are nominal only. Sign-off takes maximum RC at the slow
# corner and minimum RC at the fast one as the nominal capacitance times 1.12
# and 0.88, the spread of the kit's other rule sets, with each cut at the
# resistance that the technology LEF gives. The typical corner, which power
# is read at, keeps the nominal RC.
set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
  set pdk_root $::env(PDK_ROOT)
}
set rcx_rules $pdk_root/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# SRAM macro
set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_slow_lib $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib
set macro_fast_lib $platform_dir/lib/${macro_master}_fast_1p32V_m55C.lib

# Macro read data left unbuffered
# The kit's own macro Liberty gives A_DOUT a capacitance limit of 0.064 pF, but
# the copy in OpenROAD-flow-scripts' IHP platform, which the flow reads, gives
# 6.4e-14 pF. The constraints set 0.064 pF on these pins, but repair keeps the
# tighter Liberty limit and would buffer every read bit in front of its
# capture register, so the nets are marked dont_touch.
set macro_read_pins A_DOUT*
set keep_read_data 1

# Cells kept out of synthesis and repair
# The clock gates are instantiated by hand, and scan flops come in only by the scan swap.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set site CoreSite
set site_width 0.48
set row_height 3.78
# Outline frozen at RTL freeze
# The core was sized by the 53% rule from the frozen RTL's netlist, 486,295 um2
# of cells with every flop as its scan twin and 566,799 um2 of macros. Later
# netlists keep it, and the floorplan only reports their utilization.
set frozen_sites 3597
set frozen_rows 304

# Margin from core to die, 21 sites at the sides and 3 rows at the top and bottom
set core_margin_x 10.08
set core_margin_y 11.34

# Macro columns
set channel_min_height 80.0
set channel_planned_nets 130
# Share of the mouth's horizontal tracks that the placed nets may take
set channel_mouth_limit 0.75
set channel_layers {Metal3 Metal5}
set macro_halo_x 4.80
set macro_halo_y 3.78
set row_min_width 10.0
# Highest cell density in a channel during global placement, in percent
set channel_max_density 60

# Pins
set pin_file $flow_dir/pins.txt
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_corner_keepout 20.0
set clock_pin_gap 20.0

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid
set rail_width 0.44
set top_strap_width 2.20
set top_strap_pitch 75.60
set top_strap_offset 13.60
set macro_strap_width 2.00
set macro_strap_pitch 13.60
set macro_strap_offset 4.00

# Scan
set scan_chains 8
set scan_clock_of_chain {pclk clk clk clk clk clk clk clk}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripe_height 60.0
# Gate each scan output with scan_mode, so that it stays 0 in function as the
# RTL ties it, and shows no unknown after reset
set scan_out_gate sg13g2_and2_2
set scan_mode_port scan_mode
set scan_pairs {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.60
set place_seed 1
set setup_margin 0.0
set max_utilization 85

# Spare cells
# One cluster at each grid point with a row within reach, and one more at the
# middle of each unit named, with the inputs tied by the cluster's own tie cells
set spare_origin {120.0 11.0}
set spare_pitch {250.0 160.0}
set spare_reach 60.0
set spare_units {u_apb_regs}
set spare_cluster {
  inv_1 2 buf_2 1 nand2_1 2 nor2_1 2 and2_1 1 or2_1 3 a21oi_1 1 o21ai_1 1
  mux2_1 2 xor2_1 1 xnor2_1 1 sdfrbp_1 1
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie_fanout 8
set spare_block_width 24.0
set spare_clock_neighbours 20

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf drives more.
set clock_fanout_limit 8
set clock_max_slew 0.20
set clock_max_skew 0.15
# Buffer put between a clock port and the first level of its tree, where the tree builder hangs several there
set clock_root_cell sg13g2_buf_8
set macro_clock_max_slew 0.20

# Repair after the tree
set hold_margin 0.10

# Global route
# Capacity kept back on each layer, which makes detailed routing much faster
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
# Slew kept in hand by design repair, in percent of the Liberty limit of 2.5 ns,
# which leaves 0.9 ns
set route_slew_margin 64
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# The rows take plain filler cells up to routing. Decap cells replace them
# at the fill stage, one site away from any other cell, because beside some
# cells they break the kit's rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Repair on the routed layout
# The routed stages are extracted and timed at sign-off's RC corners, so the
# margins are kept for later changes rather than for a gap in the timing.
set eco_setup_margin 0.10
set eco_hold_margin 0.05
# Setup repair aims this much above its margin, so that the filled layout
# keeps the margin. The fill costs the worst register path about 7 ps once it
# is extracted as grounded metal, and the repaired nets read up to 15 ps worse
# once they are routed and extracted (run 11).
set eco_fill_allowance 0.05
set eco_slew_margin 20
set eco_cap_margin 20

# Speed grade
# The settings above are those of the 133 MHz grade. Another grade changes
# them in a file of its own (make GRADE=...).
set grade 133
if {[info exists ::env(FLOW_GRADE)]} {
  set grade $::env(FLOW_GRADE)
}
if {$grade ne "133"} {
  source $flow_dir/config_$grade.tcl
}
