# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
file mkdir $view_dir
set clock_tree_built 1
set corner ""
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

# Write the abstract, the netlist and the constraints of every mode
# The constraints are written without the port drivers, which name the slow
# library and stand for cells that the chip provides.
if {$corner eq ""} {
  set timing_view 1
  load_stage 11_finish
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells $filler_cells $view_dir/$design.v
  foreach {mode file} $sdc_files {
    write_sdc -mode $mode $view_dir/$mode.sdc
  }
  puts "views: abstract, netlist and constraints in $view_dir"
} else {
  # Read one corner alone
  # With both corners loaded, a model takes delays from the library read last.
  set libraries [scene_libraries $corner]
  foreach library $libraries {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_db $build_dir/11_finish.odb

  # Read the mode without the port drivers
  # The driving cell would fold its own delay at the slow corner into every arc.
  set timing_view 1
  set mode [lindex $sdc_files 0]
  if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
  }
  set sdc [dict get $sdc_files $mode]
  read_sdc -mode $mode $sdc
  define_scene ${mode}_$corner -mode $mode -liberty $libraries

  # Read the corner's parasitics, then the constraints again
  # Port delays then count from this corner's mean clock arrival.
  set parasitics $build_dir/11_finish_$corner.spef
  read_spef -corner ${mode}_$corner $parasitics
  read_sdc -mode $mode $sdc
  report_slack views

  # Write the corner's parasitics and timing model
  # The main mode's model is named by the corner alone.
  set name ${design}_$corner
  if {$mode ne [lindex $sdc_files 0]} {
    set name ${design}_${mode}_$corner
  }
  file copy -force $parasitics $view_dir/${design}_$corner.spef
  write_timing_model -scene ${mode}_$corner -library_name $name $view_dir/$name.lib
  puts "views: $mode mode timing model and parasitics of the $corner corner in $view_dir"
}
