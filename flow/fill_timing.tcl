# Timing of the filled layout, one mode and corner a session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_session.tcl]

set scene $::env(FILL_SCENE)
lassign [split $scene _] mode corner
# FILL_BOUND=0 times the same layout without the fill, for comparison
set bound [expr {[info exists ::env(FILL_BOUND)] ? $::env(FILL_BOUND) : 1}]
set tag [expr {$bound ? "fill" : "nofill"}]
if {![dict exists $sdc_files $mode]} {
  error "fill timing: no mode $mode"
}
set reports $build_dir/reports
file mkdir $reports

# Read the final layout at the corner, and the mode's constraints
read_final_layout $mode $corner $bound

# Check the scene against the repair margins
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set state met
if {$setup < 0.0 || $hold < 0.0} {
  set state missed
} elseif {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  set state "below the repair margins"
}
set summary [format "%s setup %.3f ns, hold %.3f ns, %s" $scene $setup $hold $state]
puts "fill timing: $summary[expr {$bound ? "" : ", without the fill"}]"

# Report hold across the clock domains where the mode times them together
if {[llength [get_clocks -quiet {clk pclk}]] == 2} {
  foreach {from to} {pclk clk clk pclk} {
    set path_end [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]] 0]
    if {$path_end ne ""} {
      puts [format "fill timing: %s hold from %s to %s %.3f ns" $scene $from $to [get_property $path_end slack]]
    }
  }
}

# Report the worst paths with the fill
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/12_finish_${tag}_${scene}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/12_finish_${tag}_${scene}_hold.txt

# List the nets of the five worst setup paths
set file [open $reports/12_finish_${tag}_${scene}_nets.txt w]
set rank 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  incr rank
  set endpoint [get_full_name [get_property $path_end endpoint]]
  foreach point [get_property $path_end points] {
    if {$point eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne "" && $net ne "NULL"} {
      puts $file [format "%s %d %.3f %s %s" $scene $rank [get_property $path_end slack] $endpoint [get_full_name $net]]
    }
  }
}
close $file

# Stop on a miss of the repair margins, and note the result only when they are kept
if {!$bound} {
  exit
}
if {$state ne "met"} {
  error "fill timing: $scene is $state with the fill"
}
set file [open $build_dir/12_finish_fill_$scene.timing w]
puts $file $summary
close $file
