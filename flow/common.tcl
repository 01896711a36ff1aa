# Procedures shared by the stages

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. tools layout_options.tcl]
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
proc read_constraints {{parasitics ""} {fill 0}} {
  global sdc_files build_dir rc_script dont_use
  log_begin $build_dir/constraints.log
  foreach {mode file} $sdc_files {
    read_sdc -mode $mode $file
  }
  log_end
  source $rc_script
  set_dont_use $dont_use

  # Make the slow scenes and read the constraints again
  # Port delays count from the register nearest the clock's mean arrival,
  # which sign-off picks at each corner alone. The constraints are read again
  # while only the slow scenes exist, where setup binds, and the fast scenes
  # keep the same register.
  foreach {mode file} $sdc_files {
    define_scene ${mode}_slow -mode $mode -liberty [scene_libraries slow]
    read_corner_parasitics ${mode}_slow $parasitics $fill
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {mode file} $sdc_files {
      read_mode_constraints $mode $file
    }
  }

  # Make the fast scenes
  foreach {mode file} $sdc_files {
    define_scene ${mode}_fast -mode $mode -liberty [scene_libraries fast]
    read_corner_parasitics ${mode}_fast $parasitics $fill
  }
}

# Read a scene's parasitics from the extracted file of its corner, NAME_CORNER.spef
proc read_corner_parasitics {scene name {fill 0}} {
  if {$name eq ""} {
    return
  }
  set corner [lindex [split $scene _] end]
  set file ${name}_$corner.spef
  if {![file exists $file]} {
    error "flow: no parasitics $file for scene $scene"
  }
  if {!$fill} {
    read_spef -corner $scene $file
    return
  }

  # Bound a filled layout from both sides
  # Early paths take the parasitics without the fill, late paths those with
  # the fill grounded, so each check sees the floating fill at its worst.
  set fill_file ${name}_${corner}_fill.spef
  if {![file exists $fill_file]} {
    error "flow: no parasitics with grounded fill $fill_file for scene $scene"
  }
  read_spef -corner $scene -min $file
  read_spef -corner $scene -max $fill_file
}

proc load_stage {stage {parasitics ""} {fill 0}} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_constraints $parasitics $fill
  mark_read_data
}

# Keep repair off the nets from the macros' read data pins, or hand them back
proc mark_read_data {} {
  global macro_read_pins keep_read_data
  set count 0
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match $macro_read_pins [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch $keep_read_data
        incr count
      }
    }
  }
  if {$keep_read_data} {
    puts "flow: $count read data nets kept unbuffered"
  }
}

# Connect the supplies of cells made since the grid, then save
proc save_stage {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "flow: saved $stage"
}

proc scene_libraries {corner} {
  global slow_cell_lib macro_slow_lib fast_cell_lib macro_fast_lib
  switch $corner {
    slow {
      return [list $slow_cell_lib $macro_slow_lib]
    }
    fast {
      return [list $fast_cell_lib $macro_fast_lib]
    }
  }
  error "flow: corner $corner is neither slow nor fast"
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

# Read every mode's constraints again, once the clock tree is built
# The files then propagate the clocks and count port delays from the mean clock arrival.
proc reread_constraints {} {
  global sdc_files build_dir
  set ::clock_tree_built 1
  log_begin $build_dir/constraints_tree.log
  foreach {mode file} $sdc_files {
    read_mode_constraints $mode $file
  }
  log_end
}

# Read a mode's constraints again, with the mode current where the grade asks
# The files count port delays from the registers' mean clock arrival, which
# the timer measures in the current mode. Gated spare flops take no clock in
# function mode, where both enables of their gates are low, but the router's
# timer does not follow the constant through a clock gate, so their gates'
# clock arcs are cut in that mode first.
proc read_mode_constraints {mode file} {
  global sdc_mode_current sdc_files spare_clock_gate
  if {[info exists sdc_mode_current] && $sdc_mode_current} {
    set_mode $mode
    if {[info exists spare_clock_gate] && $mode eq [lindex $sdc_files 0]} {
      lassign $spare_clock_gate master tied_pin scan_pin
      regsub -all {^sg13g2_|_[0-9]+$} $master {} kind
      set gates {}
      foreach gate [get_cells -quiet spare_c*_${kind}_*] {
        # A patch that uses the flop ties the gate's scan enable pin high
        set net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/$scan_pin]]
        if {$net eq "" || ![string match spare_c*_high_* [get_full_name $net]]} {
          lappend gates $gate
        }
      }
      if {[llength $gates]} {
        set_disable_timing -from CLK -to GCLK $gates
      }
    }
  }
  read_sdc -mode $mode $file
}

# Find the clock nets, from each clock port through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
      set bterm [$block findBTerm [get_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[[$output getMTerm] getName] in {X Y GCLK} && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Print the worst setup and hold slack of every scene
proc report_slack {tag} {
  foreach scene [get_scenes] {
    puts [format "%s: %s worst setup slack %.3f ns, hold slack %.3f ns" $tag [get_name $scene] \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts [format "%s: setup TNS %.3f ns" $tag [sta::total_negative_slack -max]]
}

# Find the channel between the macros of a column, and its mouth at the centre column
# Each is {name mouth_x bottom top} in microns.
proc channel_mouths {} {
  set core [[ord::get_db_block] getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set side [expr {[$box xMax] < $centre ? "west" : "east"}]
    dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set mouths {}
  dict for {side boxes} $columns {
    set boxes [lsort -integer -index 0 $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      lassign $lower lower_bottom lower_top x0 x1
      set upper_bottom [lindex $upper 0]
      if {$upper_bottom <= $lower_top} {
        continue
      }
      set mouth [expr {$side eq "west" ? $x1 : $x0}]
      lappend mouths [list [format "%s channel at y %.0f" $side [microns $lower_top]] \
        [microns $mouth] [microns $lower_top] [microns $upper_bottom]]
    }
  }
  return $mouths
}

# Put each read data capture register in front of its macro pin
# The read path has slack, so the placer pulls these registers toward the select
# logic and leaves A_DOUT wires beyond the load range of the macro's tables.
# Returns the registers moved.
proc place_capture_registers {} {
  global macro_read_pins macro_halo_y row_height
  set moved {}
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match $macro_read_pins [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + [dbu $macro_halo_y]}]
      } else {
        set y [expr {[$box yMin] - [dbu $macro_halo_y] - [dbu $row_height]}]
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          [$load getInst] setLocation $x $y
          lappend moved [$load getInst]
        }
      }
    }
  }
  return $moved
}

# Channels between the macros of a column, in database units
# Each item is the channel's name, its box and the x of its mouth. The box
# reaches margin um beyond the macros' edges, where global placement can
# leave a channel's cells before they are legalized.
proc channel_boxes {{margin 0}} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  foreach mouth [channel_mouths] {
    lassign $mouth name x bottom top
    if {[string match west* $name]} {
      set box [list [$core xMin] [dbu [expr {$bottom - $margin}]] [dbu $x] [dbu [expr {$top + $margin}]]]
    } else {
      set box [list [dbu $x] [dbu [expr {$bottom - $margin}]] [$core xMax] [dbu [expr {$top + $margin}]]]
    }
    lappend boxes [list $name {*}$box [dbu $x]]
  }
  return $boxes
}

# Find the channel that holds a point, or return an empty string
proc channel_of {boxes x y} {
  foreach channel $boxes {
    lassign $channel name x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return $channel
    }
  }
  return ""
}

# Check that each clock has a tree and no clock net drives more than the limit
# Antenna diodes are left out, as the fanout limit leaves them out.
proc check_clock_nets {tag} {
  global clock_fanout_limit antenna_diode
  set block [ord::get_db_block]
  set nets [clock_nets]
  set widest 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
    if {[llength [$net getBTerms]] && $loads != 1} {
      error "$tag: clock port net [$net getName] drives $loads pins, not the root of a tree"
    }
  }
  puts "$tag: [llength $nets] clock nets, fanout up to $widest"
  if {$widest > $clock_fanout_limit} {
    error "$tag: a clock net drives $widest pins, over the limit of $clock_fanout_limit"
  }
}

# Find the pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a clock pin through buffers and clock gates to the clock port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
