# Final database, DEF and timing

source [file join [file dirname [info script]] common.tcl]

# Time the filled layout as sign-off extracts it, without the fill
set clock_tree_built 1
load_stage 11_fill $build_dir/11_fill
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $final_dir

# Check placement, clock nets and antennas
check_placement
check_clock_nets finish
set antennas [check_antennas -report_file $reports/12_finish_antennas.txt]
puts "finish: $antennas antenna violations"

# Save the layout
global_connect
save_stage 12_finish
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# Time the layout at each corner's RC
report_design_area
report_slack final
report_clock_latency > $reports/12_finish_latency.txt
report_clock_skew > $reports/12_finish_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/12_finish_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/12_finish_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_finish_limits.txt
report_cell_usage > $reports/12_finish_cells.txt


# Report hold into the macros, which the delay cells on their inputs serve
set macro_inputs {}
foreach inst [macro_instances] {
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend macro_inputs $pin
    }
  }
}
set worst 1e9
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF"} {
    set worst [expr {min($worst, $slack)}]
  }
}
puts [format "finish: hold slack into the macros at least %.3f ns" $worst]
file delete $reports/12_finish_macro_hold.txt
foreach scene [get_scenes] {
  report_checks -path_delay min -scene $scene -to $macro_inputs -digits 3 >> $reports/12_finish_macro_hold.txt
}

# Check the slew at the macros' clock pins
set worst 0.0
foreach inst [macro_instances] {
  set slew [get_property [get_pins [$inst getName]/A_CLK] slew_max]
  set worst [expr {max($worst, $slew)}]
}
puts [format "finish: slew at the macro clock pins up to %.3f ns, limit %.3f ns" $worst $macro_clock_max_slew]
if {$worst > $macro_clock_max_slew} {
  error "finish: macro clock slew over the limit"
}
