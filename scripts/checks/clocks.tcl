# Clock latency and skew at the port registers

set check clocks
source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNER]
set faults 0

# Read one corner's views, the layout, the mode's constraints and the parasitics
switch $corner {
  slow {
    set libraries [list $slow_cell_lib $macro_slow_lib]
  }
  fast {
    set libraries [list $fast_cell_lib $macro_fast_lib]
  }
  default {
    error "corner $corner is neither slow nor fast"
  }
}
foreach library $libraries {
  read_liberty [need_file $library Liberty]
}
set block [read_layout [need_env CHECK_LAYOUT]]
set sdc_file ""
foreach {name file} $sdc_files {
  if {$name eq $mode} {
    set sdc_file $file
  }
}
if {$sdc_file eq ""} {
  error "no constraints for mode $mode"
}
set clock_tree_built 1
read_sdc $sdc_file
read_spef [need_file [need_env CHECK_SPEF] SPEF]
puts "clocks: $mode at the $corner corner, [need_env CHECK_SPEF]"

# Find the clock pin of every register and macro
# Arrivals are the late ones at the rising edge, with the constraints' 5% derate.
proc clock_pin_of {inst} {
  foreach name {CLK A_CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_pins "[$inst getName]/$name"]
    }
  }
  return ""
}

foreach clock [all_clocks] {
  set sinks([get_name $clock]) {}
}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] && ![is_macro $inst]} {
    continue
  }
  set pin [clock_pin_of $inst]
  if {$pin eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set arrival [get_property $pin arrival_max_rise]
    lappend sinks($name) [list [get_full_name $pin] $arrival [get_property $pin slew_max] [is_macro $inst]]
    set arrival_of([get_full_name $pin]) $arrival
  }
}

# Find the port registers from the timed paths
# Paths from an unclocked input, such as a reset port, are left out.
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
  if {[get_property $path_end startpoint_clock] eq ""} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]]
  if {$inst ne "NULL" && [clock_pin_of $inst] ne ""} {
    dict set port_registers [get_full_name [clock_pin_of $inst]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 10000 \
    -unique_paths_to_endpoint -path_delay max] {
  set start [get_property $path_end startpoint]
  if {[get_property $path_end startpoint_clock] eq "" || [get_property $start direction] ne "output"} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $start]]]
  if {$inst ne "NULL" && [clock_pin_of $inst] ne ""} {
    dict set port_registers [get_full_name [clock_pin_of $inst]] 1
  }
}

# Report each clock, and hold the port registers to the mean arrival
# The bar is 3% of the period or 500 ps, whichever is larger, for a block with macros.
foreach clock [lsort [array names sinks]] {
  set rows $sinks($clock)
  if {[llength $rows] == 0} {
    puts "clocks: FAIL $clock reaches no register"
    incr faults
    continue
  }
  set arrivals {}
  set slews {}
  foreach row $rows {
    lappend arrivals [lindex $row 1]
    lappend slews [lindex $row 2]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.03 * $period, 0.5)}]
  puts [format "clocks: %s %s %s: %d sinks, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, clock pin slew up to %.0f ps" \
    $mode $corner $clock [llength $rows] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]

  set at_ports {}
  set worst 0.0
  set worst_pin ""
  foreach row $rows {
    lassign $row pin arrival
    if {![dict exists $port_registers $pin]} {
      continue
    }
    lappend at_ports $arrival
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $pin
    }
  }
  if {[llength $at_ports] == 0} {
    puts "clocks: $mode $corner $clock: no port register"
    continue
  }
  puts [format "clocks: %s %s %s: %d port registers, insertion delay %.3f to %.3f ns, skew %.3f ns, at most %.3f ns from the mean (%s), bar %.3f ns" \
    $mode $corner $clock [llength $at_ports] [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports] \
    [expr {[tcl::mathfunc::max {*}$at_ports] - [tcl::mathfunc::min {*}$at_ports]}] $worst $worst_pin $bar]
  if {$worst > $bar} {
    puts [format "clocks: FAIL %s %s %s: %s is %.3f ns from the mean arrival, over %.3f ns" $mode $corner $clock \
      $worst_pin $worst $bar]
    incr faults
  }
}

# Find the nets of the clock trees, from each clock port through repeaters and clock gates
proc tree_nets {block} {
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_clock_gate $inst] && $pin eq "CLK") || [repeater_kind $inst] != 0} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Measure the slew at every pin of the clock trees where the constraints limit it
if {[info exists ::env(CHECK_CLOCK_SLEW_LIMIT)] && $::env(CHECK_CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(CHECK_CLOCK_SLEW_LIMIT)
  set pins 0
  set over 0
  set worst 0.0
  foreach net [tree_nets $block] {
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      incr pins
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "clocks: FAIL %s %s: slew %.3f ns at %s, over %.3f ns" $mode $corner $slew [get_full_name $pin] $limit]
        }
      }
    }
  }
  puts [format "clocks: %s %s: slew at %d clock tree pins up to %.3f ns, %d over %.3f ns" $mode $corner $pins $worst $over $limit]
  incr faults $over
}

finish $faults
