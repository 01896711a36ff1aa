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
  load_stage 12_finish
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $filler_cells $decap_cells] $view_dir/$design.v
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
  read_db $build_dir/12_finish.odb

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

  # Read the corner's parasitics with the fill bounded, then the constraints again
  # Port delays then count from this corner's mean clock arrival. Early paths
  # take the parasitics without the fill and late paths those with the fill
  # grounded, so each check of the model counts the fill at its worst. The
  # early model (_nofill) is written the same way in a session of its own and
  # comes out equal to the late one. A late model read from the grounded fill
  # alone took the capture clock late in its setup checks, 0.020 ns optimistic.
  set fill [expr {[info exists ::env(VIEW_FILL)] ? $::env(VIEW_FILL) : "fill"}]
  if {$fill ni {fill nofill}} {
    error "views: VIEW_FILL is $fill, neither fill nor nofill"
  }
  set parasitics $build_dir/12_finish_$corner.spef
  set fill_parasitics $build_dir/12_finish_${corner}_fill.spef
  read_spef -corner ${mode}_$corner -min $parasitics
  read_spef -corner ${mode}_$corner -max $fill_parasitics
  read_sdc -mode $mode $sdc
  report_slack views

  # Write the corner's parasitics and timing model
  # The main mode's late model is named by the corner alone.
  set name ${design}_$corner
  if {$mode ne [lindex $sdc_files 0]} {
    set name ${design}_${mode}_$corner
  }
  if {$fill eq "nofill"} {
    set name ${name}_nofill
  } elseif {$mode eq [lindex $sdc_files 0]} {
    file copy -force $fill_parasitics $view_dir/${design}_$corner.spef
    file copy -force $parasitics $view_dir/${design}_${corner}_nofill.spef
  }
  write_timing_model -scene ${mode}_$corner -library_name $name $view_dir/$name.lib
  puts "views: $mode mode timing model and parasitics of the $corner corner in $view_dir"

  # Find the reset ports, the inputs that only a max delay bound times
  set reset_ports {}
  foreach port [all_inputs] {
    set path_end [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path_end ne "" && [get_property $path_end startpoint_clock] in {"" NULL}} {
      lappend reset_ports $port
    }
  }
  if {![llength $reset_ports]} {
    error "views: no input is timed by a max delay bound alone"
  }

  # Note each clock's period at its port
  set figures_file $view_dir/${name}_resets.figures
  set figures [open $figures_file w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $figures [format "clock %s period %.6f pin %s" [get_name $clock] [get_property $clock period] \
        [get_full_name $source]]
    }
  }

  # Read the transitions of each reset port's check tables from the model
  # The model writes the bound as a setup arc that also counts the clock
  # insertion delay inside the block, which the bound ignores, so the arc
  # reads looser than the bound by about that delay. scripts/reset_arcs.py
  # writes the arcs again from the flat slack at each of these transitions.
  set file [open $view_dir/$name.lib]
  set liberty [read $file]
  close $file
  foreach port $reset_ports {
    set port_name [get_full_name $port]
    set start [string first "pin(\"$port_name\")" $liberty]
    if {$start < 0} {
      error "views: the model has no pin $port_name"
    }
    set end [string first "pin(" $liberty [expr {$start + 4}]]
    if {$end < 0} {
      set end [string length $liberty]
    }
    set pin_text [string range $liberty $start $end]
    set transitions {}
    foreach {match template} [regexp -all -inline {(?:rise|fall)_constraint\((\w+)\)} $pin_text] {
      if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $liberty match body]} {
        error "views: the model has no template $template"
      }
      foreach {match values} [regexp -all -inline {index_[12]\("([^"]*)"\)} "$body $pin_text"] {
        lappend transitions {*}[split $values ,]
      }
    }
    if {![llength $transitions]} {
      error "views: the model leaves the reset port $port_name without a check"
    }

    # Time the port at each transition
    set slacks {}
    foreach transition [lsort -unique -real $transitions] {
      set_input_transition $transition $port
      set path_end [lindex [find_timing_paths -from $port -path_delay max] 0]
      set slack [get_property $path_end slack]
      puts $figures [format "reset %s transition %s slack %.6f endpoint %s" $port_name $transition $slack \
        [get_full_name [get_property $path_end endpoint]]]
      lappend slacks $slack
    }
    puts [format "views: reset port %s, flat slack %.3f to %.3f ns over %d transitions" $port_name \
      [tcl::mathfunc::max {*}$slacks] [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
  }
  close $figures
  puts "views: reset port slacks in $figures_file"
}
