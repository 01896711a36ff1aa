# Port slack of the flat layout and of the timing model

source [file join [file dirname [file normalize [info script]]] config.tcl]
source [file join [file dirname [file normalize [info script]]] annotation.tcl]

# Find the corner's views
foreach name {ACCURACY_SIDE ACCURACY_CORNER ACCURACY_VIEWS ACCURACY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "accuracy: the environment gives no $name"
  }
}
set side $::env(ACCURACY_SIDE)
set corner $::env(ACCURACY_CORNER)
switch $corner {
  slow {
    set libraries [list $slow_cell_lib $macro_slow_lib]
  }
  fast {
    set libraries [list $fast_cell_lib $macro_fast_lib]
  }
  default {
    error "accuracy: corner $corner is neither slow nor fast"
  }
}
set view_dir $::env(ACCURACY_VIEWS)
set out_dir $::env(ACCURACY_DIR)
file mkdir $out_dir
set threads 4
if {[info exists ::env(ACCURACY_THREADS)]} {
  set threads $::env(ACCURACY_THREADS)
}
set_thread_count $threads

if {$side eq "flat"} {
  set netlist $view_dir/$design.v
  set spef $view_dir/${design}_$corner.spef
  set spef_nofill $view_dir/${design}_${corner}_nofill.spef
  if {![dict exists $sdc_files func]} {
    error "accuracy: the flow settings name no func mode"
  }
  set sdc_file [dict get $sdc_files func]
  foreach file [concat $libraries [list $tech_lef $cell_lef $macro_lef $netlist $spef $spef_nofill $sdc_file]] {
    if {![file isfile $file]} {
      error "accuracy: no file $file"
    }
  }

  # Read the routed netlist at the corner
  foreach library $libraries {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_verilog $netlist
  link_design $design
  puts "accuracy: flat $design at the $corner corner, $netlist"

  # Read func with the clock trees propagated, and the parasitics
  set clock_tree_built 1
  read_sdc $sdc_file
  read_spef -min $spef_nofill
  read_spef -max $spef
  puts "accuracy: constraints $sdc_file, parasitics $spef_nofill (early) and $spef (late)"

  # Check that the parasitics cover every driver of a net
  lassign [unannotated_drivers] missing partial
  if {[llength $missing] || [llength $partial]} {
    error "accuracy: $spef does not annotate the netlist: [llength $missing] drivers without parasitics\
      ([lrange $missing 0 4]), [llength $partial] in part ([lrange $partial 0 4])"
  }

  # Write the constraints as this session reads them
  # The model's session takes its port delays from this file, because the port
  # delays of func count from a register's clock arrival, which only the flat
  # layout has.
  set sdc_out $out_dir/flat_$corner.sdc
  write_sdc $sdc_out

  # Note the clock arrival at each reference pin of the port delays
  # An input delay with a reference pin counts from the late arrival there in
  # setup and from the early one in hold.
  set file [open $sdc_out]
  set text [read $file]
  close $file
  set references {}
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin 1
  }
  set file [open $out_dir/flat_$corner.figures w]
  foreach pin [dict keys $references] {
    set object [get_pins $pin]
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    puts $file [format "reference %s late %.6f early %.6f" $pin $late $early]
    puts [format "accuracy: reference pin %s, clock arrival %.3f ns late, %.3f ns early" $pin $late $early]
  }

  # Note the data required time at each output, from its worst path
  # Tools differ in which arrival at the reference pin an output delay takes,
  # and in the pessimism that they remove from it, and the required time holds
  # the tool's own reading.
  foreach port [all_outputs] {
    set times {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$path_end eq ""} {
        lappend times none
        continue
      }
      set arrival [get_property [lindex [get_property $path_end points] end] arrival]
      set slack [get_property $path_end slack]
      lappend times [format %.6f [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]]
    }
    puts $file "output [get_full_name $port] required setup [lindex $times 0] hold [lindex $times 1]"
  }
  close $file

  # Note the worst paths that stay inside the block
  # Clock gate enables are found as gating checks at a GATE pin, reached from a port.
  set file [open $out_dir/flat_$corner.inside w]
  foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay \
      -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "accuracy: no register path for $check"
    }
    set line [format "inside %s register %.6f %s %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts $file $line
    puts "accuracy: $line"
  }
  set gated {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_name $endpoint] ne "GATE"} {
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $gated $start] || $slack < [lindex [dict get $gated $start] 0]} {
      dict set gated $start [list $slack [get_full_name $endpoint]]
    }
  }
  foreach start [lsort [dict keys $gated]] {
    lassign [dict get $gated $start] slack endpoint
    set line [format "inside gate %.6f %s %s" $slack $start $endpoint]
    puts $file $line
    puts "accuracy: $line"
  }
  close $file
} elseif {$side eq "model"} {
  set cell_library [lindex $libraries 0]
  set model $view_dir/${design}_$corner.lib
  set early_model $view_dir/${design}_${corner}_nofill.lib
  set abstract $view_dir/$design.lef
  set sdc_file $out_dir/model_$corner.sdc
  foreach file [list $cell_library $tech_lef $cell_lef $model $early_model $abstract $sdc_file] {
    if {![file isfile $file]} {
      error "accuracy: no file $file"
    }
  }

  # Read the late and early models, and the cell library for the port drivers
  read_liberty $cell_library
  read_liberty -max $model
  read_liberty -min $early_model
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $abstract
  set late_name [file rootname [file tail $model]]
  set cells [get_lib_cells -quiet $late_name/$design]
  if {[llength $cells] != 1 || [llength [get_lib_cells -quiet */$design]] != 2} {
    error "accuracy: the late and early models do not hold one cell $design each"
  }

  # Write a top level that takes every pin of the model to a port of the same name
  # Buses keep the model's bit order, so each bit meets the port bit of its own index.
  set scalars {}
  set directions {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name match bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus [get_property $pin direction]
    } else {
      lappend scalars $name
      dict set directions $name [get_property $pin direction]
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  foreach name $scalars {
    if {[dict exists $buses $name]} {
      continue
    }
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections "    .$name\($name\)"
  }
  dict for {name bits} $buses {
    lappend ports $name
    lappend declarations "  [dict get $directions $name] \[[lindex $bits 0]:[lindex $bits end]\] $name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $out_dir/model_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_model ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model
  puts "accuracy: model $model at the $corner corner, [llength $ports] ports and buses in $wrapper"

  # Read the port constraints of func
  read_sdc $sdc_file
  puts "accuracy: constraints $sdc_file"
} else {
  error "accuracy: side $side is neither flat nor model"
}

# Write the worst setup and hold slack at every port
# A port that no timed path reaches gets none, since an INF slack says nothing.
# An input also gets the worst slack of its paths that end inside the block,
# at a register, a clock gate or the model's own check, which leaves out its
# paths through to an output.
set path_limit 200
set file [open $out_dir/${side}_$corner.ports w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend slacks none
    } else {
      lappend slacks [format %.6f $slack]
    }
  }
  set inside {none none}
  if {[get_property $port direction] eq "input"} {
    set inside {}
    foreach delay {max min} {
      set path_ends [find_timing_paths -from $port -path_delay $delay -sort_by_slack \
        -group_path_count $path_limit -endpoint_path_count 1]
      set slack none
      foreach path_end $path_ends {
        if {[string first / [get_full_name [get_property $path_end endpoint]]] >= 0} {
          set slack [format %.6f [get_property $path_end slack]]
          break
        }
      }
      if {$slack eq "none" && [llength $path_ends] >= $path_limit} {
        error "accuracy: the first $path_limit paths from $name all end at ports"
      }
      lappend inside $slack
    }
  }
  puts $file "port $name [get_property $port direction] setup [lindex $slacks 0] hold [lindex $slacks 1]\
 inside_setup [lindex $inside 0] inside_hold [lindex $inside 1]"
  incr count
}
close $file
puts "accuracy: $side slack of $count ports in $out_dir/${side}_$corner.ports"
