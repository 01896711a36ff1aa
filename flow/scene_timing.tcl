# Timing of a routed stage, one mode and corner a session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_session.tcl]

set stage $::env(SCENE_STAGE)
set scene $::env(SCENE)
lassign [split $scene _] mode corner
if {![dict exists $sdc_files $mode]} {
  error "scene timing: no mode $mode"
}
set reports $build_dir/reports
file mkdir $reports

# Read the stage at the corner's RC, then the mode's constraints
read_final_layout $mode $corner 0 $stage

# Note the worst slacks for the repair
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "scene timing: %s %s setup %.3f ns, hold %.3f ns" $stage $scene $setup $hold]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_${scene}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_${scene}_hold.txt
set file [open $build_dir/${stage}_$scene.timing w]
puts $file [format "%s %.6f %.6f" $scene $setup $hold]
close $file
