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
if {$corner eq ""} {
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
  switch $corner {
    slow {
      set libraries [list $slow_cell_lib $macro_slow_lib]
    }
    fast {
      set libraries [list $fast_cell_lib $macro_fast_lib]
    }
    default {
      error "views: corner $corner is neither slow nor fast"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_db $build_dir/11_finish.odb

  # Read the main mode without the port drivers
  # The driving cell would fold its own delay at the slow corner into every arc.
  set timing_view 1
  set main_mode [lindex $sdc_files 0]
  read_sdc -mode $main_mode [lindex $sdc_files 1]
  define_scene ${main_mode}_$corner -mode $main_mode -liberty $libraries
  source $rc_script

  # Extract and write the corner's parasitics and timing model
  # The kit's rules hold one model, so both corners get the same parasitics.
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/${design}_$corner.spef
  read_spef $view_dir/${design}_$corner.spef
  report_slack views
  write_timing_model -scene ${main_mode}_$corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  puts "views: timing model and parasitics of the $corner corner in $view_dir"
}
