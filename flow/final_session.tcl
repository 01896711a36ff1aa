# Session on the final layout at one mode and corner

# Read the final layout with the corner's views and parasitics, then the mode's constraints
# With bound set, early paths take the parasitics without the fill and late
# paths those with the fill grounded, so each check sees the floating fill at
# its worst. Port delays count from the register nearest the mean clock
# arrival, which the constraints find from the extracted tree, as sign-off does.
proc read_final_layout {mode corner bound {stage 12_finish}} {
  global build_dir sdc_files tech_lef cell_lef macro_lef
  foreach library [scene_libraries $corner] {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_def $build_dir/$stage.def
  if {$bound} {
    read_spef -min $build_dir/${stage}_$corner.spef
    read_spef -max $build_dir/${stage}_${corner}_fill.spef
  } else {
    read_spef $build_dir/${stage}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [dict get $sdc_files $mode]
}
