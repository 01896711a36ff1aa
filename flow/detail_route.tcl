# Detailed route

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 8_global_route
set reports $build_dir/reports
file mkdir $reports

# Route and check the rules
set start [clock seconds]
detailed_route -output_drc $reports/9_detail_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route took [expr {[clock seconds] - $start}] s, $violations violations"

# Check antennas
set antennas [check_antennas -report_file $reports/9_detail_route_antennas.txt]
puts "route: $antennas antenna violations"

save_stage 9_detail_route
