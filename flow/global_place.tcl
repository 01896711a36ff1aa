# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage 4_global_place
