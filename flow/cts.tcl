# Clock trees and repair

source [file join [file dirname [info script]] common.tcl]

load_stage 6_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# Buffer every port, so that no port meets logic directly
# Clock ports are left to the tree, whose root buffer stands behind them.
buffer_ports -inputs -outputs -max_utilization $max_utilization

# Put each read data capture register in front of its macro pin
set moved [llength [place_capture_registers]]
detailed_placement
puts "cts: $moved capture registers moved to their macro pins"

# Repair the read data nets, which now run from the channels
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
detailed_placement

# Build the trees of clk and pclk
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_fanout_limit {*}$clock_tree_options

# Give each clock port a single root buffer
# The tree builder can hang the first level of a tree on the port itself,
# and the port would then drive each of those buffers.
set roots 0
foreach net [clock_nets] {
  if {![llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 1} {
    set root [insert_buffer -net [$net getName] -buffer_cell $clock_root_cell -buffer_name [$net getName]_root]
    puts "cts: [$root getName] takes the [llength $loads] loads of clock port net [$net getName]"
    incr roots
  }
}
if {$roots} {
  detailed_placement
}
check_clock_nets cts

# Time the ports from the mean clock arrival
reread_constraints
estimate_parasitics -placement
report_slack tree

# Repair setup, then hold with a margin, in every mode and corner
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_slack cts
report_clock_skew > $reports/7_cts_skew.txt
report_cell_usage > $reports/7_cts_cells.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/7_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/7_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_limits.txt

save_stage 7_cts
