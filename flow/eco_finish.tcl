# Final database and DEF of an ECO

source [file join [file dirname [info script]] common.tcl]

# Read the patched layout
set clock_tree_built 1
read_views
read_def $build_dir/11_eco.def
read_constraints
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $reports $final_dir

# Check placement, clock nets, wiring and antennas
check_placement
check_clock_nets finish
set antennas [check_antennas -report_file $reports/12_finish_antennas.txt]
puts "finish: $antennas antenna violations"
if {$antennas} {
  error "finish: antenna violations on the ECO layout"
}

# Save the layout
save_stage 12_finish
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
