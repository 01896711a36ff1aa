# Procedures shared by the stages

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

proc read_views {} {
  global tech_lef cell_lef macro_lef slow_cell_lib macro_slow_lib fast_cell_lib macro_fast_lib
  read_liberty $slow_cell_lib
  read_liberty $macro_slow_lib
  read_liberty $fast_cell_lib
  read_liberty $macro_fast_lib
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
}

# Read every mode's constraints and make a scene for each mode and corner
# The log of read_sdc is kept, so that the checks can find constraints that match nothing.
proc read_constraints {} {
  global sdc_files build_dir slow_cell_lib macro_slow_lib fast_cell_lib macro_fast_lib rc_script dont_use
  log_begin $build_dir/constraints.log
  foreach {mode file} $sdc_files {
    read_sdc -mode $mode $file
  }
  log_end
  foreach {mode file} $sdc_files {
    define_scene ${mode}_slow -mode $mode -liberty [list $slow_cell_lib $macro_slow_lib]
    define_scene ${mode}_fast -mode $mode -liberty [list $fast_cell_lib $macro_fast_lib]
  }
  source $rc_script
  set_dont_use $dont_use
}

proc load_stage {stage} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_constraints
}

# Connect the supplies of cells made since the grid, then save
proc save_stage {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "flow: saved $stage"
}

proc macro_instances {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# Bank index m = 4*buffer + 2*beam parity + range parity, from u_sram_<m> in the flat name
proc macro_index {inst} {
  if {![regexp {u_sram_([0-7])[./\\]} [$inst getName] -> index]} {
    error "flow: no bank index in macro name [$inst getName]"
  }
  return $index
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
