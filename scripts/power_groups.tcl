# Power by cell group
# Run by make power-groups, after make check-power

set check power_groups
source [file join [file dirname [file normalize [info script]]] checks common.tcl]

set runs [need_env POWER_RUNS]
if {[llength $runs] % 2 != 0} {
  error "POWER_RUNS must pair each run name with its VCD"
}
set groups {
  spare_flops   "spare flops"
  spare_gates   "clock gates of the spare flops"
  spare_cells   "spare gates and tie cells"
  tree_ungated  "clock tree ahead of the gates"
  tree_gated    "clock tree behind the gates"
  clock_gates   "clock gates"
  design_flops  "design flops"
  logic         "logic and repair buffers"
  physical      "fill, decap and diodes"
  macros        "macros"
}

# Read the typical views, the layout and the functional constraints
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib Liberty]
read_liberty [need_file $platform_dir/lib/${macro_master}_typ_1p20V_25C.lib Liberty]
set block [read_layout [need_env POWER_LAYOUT]]
set clock_tree_built 1
read_sdc [lindex $sdc_files 1]

# Read the parasitics, or estimate them from placement for a stage before routing
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef [need_file $::env(POWER_SPEF) SPEF]
} else {
  puts "power_groups: no parasitics given, estimated from placement"
  source $rc_script
  estimate_parasitics -placement
}

# Sort the cells into groups
# A clock tree cell is one that drives a clock net. It lies behind the gates
# when the walk back from its input to the port passes a clock gate.
regsub -all {^sg13g2_|_[0-9]+$} $spare_flop {} spare_kind
foreach {group label} $groups {
  set members($group) {}
}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [master_of $db_inst]
  if {[is_macro $db_inst]} {
    set group macros
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    set group physical
  } elseif {[string match "spare_c*_${spare_kind}_*" $name]} {
    set group spare_flops
  } elseif {[string match "spare_c*" $name] && [is_clock_gate $db_inst]} {
    set group spare_gates
  } elseif {[string match "spare_c*" $name]} {
    set group spare_cells
  } elseif {[is_clock_gate $db_inst]} {
    set group clock_gates
  } elseif {[is_sequential $db_inst]} {
    set group design_flops
  } else {
    set drives_clock 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && [sta::is_clock $pin]} {
        set drives_clock 1
      }
    }
    $pins finish
    set group logic
    if {$drives_clock} {
      set group tree_ungated
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[lindex [clock_source $iterm] 1] > 0} {
            set group tree_gated
          }
          break
        }
      }
    }
  }
  lappend members($group) $inst
}
foreach {group label} $groups {
  puts [format "power_groups: %-30s %6d cells" $label [llength $members($group)]]
}

# Sort the clock tree cells and the clock gates by level and cell
# A cell's level counts the tree cells and gates between the port and its
# input, so the root buffer is level 0.
set tree_keys {}
foreach group {tree_ungated clock_gates tree_gated} {
  foreach inst $members($group) {
    set db_inst [sta::sta_to_db_inst $inst]
    set iterm [expr {[is_clock_gate $db_inst] ? [$db_inst findITerm CLK] : [$db_inst findITerm A]}]
    set level 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [input_port_of $net] ne ""} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {[is_clock_gate $source]} {
        set iterm [$source findITerm CLK]
      } elseif {[repeater_kind $source] != 0} {
        set iterm [$source findITerm A]
      } else {
        break
      }
      incr level
    }
    set key [format "%-12s level %2d %-16s" $group $level [master_of $db_inst]]
    if {![info exists tree_members($key)]} {
      set tree_members($key) {}
      lappend tree_keys $key
    }
    lappend tree_members($key) $inst
  }
}
set tree_keys [lsort $tree_keys]

# Sum the power of each group in each run
# Run this in the router that the power check uses. The timer of OpenROAD's
# own build gives a flop twice the internal power per clock edge that its
# Liberty tables hold, so its flop groups do not match the check's.
set scene [sta::cmd_scene]
if {[info exists ::env(POWER_RESULT)] && $::env(POWER_RESULT) ne ""} {
  set result [open $::env(POWER_RESULT) w]
  puts $result "# run group cells internal_mw switching_mw leakage_mw total_mw"
}
foreach {run vcd} $runs {
  read_vcd -scope sterna_csc_tb/dut [need_file $vcd VCD]
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no activity annotation read back for $run"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "power_groups: %s: activity of %.1f%% of the pins from %s" $run $share $vcd]
  if {$share < 95.0} {
    error "$run gives the activity of only [format %.1f $share]% of the pins"
  }

  puts [format "power_groups: %s: %-30s %9s %9s %9s %9s (mW)" $run group internal switching leakage total]
  set cells_total 0.0
  foreach {group label} $groups {
    set sums {0.0 0.0 0.0 0.0}
    foreach inst $members($group) {
      set power [sta::instance_power $inst $scene]
      set sums [lmap sum $sums value $power {expr {$sum + 1e3 * $value}}]
    }
    lassign $sums internal switching leakage total
    puts [format "power_groups: %s: %-30s %9.4f %9.4f %9.4f %9.4f" $run $label $internal $switching $leakage $total]
    if {[info exists result]} {
      puts $result [format "%s %s %d %.6f %.6f %.6f %.6f" $run $group [llength $members($group)] \
        $internal $switching $leakage $total]
    }
    if {$group ne "macros"} {
      set cells_total [expr {$cells_total + $total}]
    }
  }

  # Split the clock trees and gates
  foreach key $tree_keys {
    set total 0.0
    foreach inst $tree_members($key) {
      set total [expr {$total + 1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
    }
    puts [format "power_groups: %s: tree %s %5d cells %9.4f mW" $run $key [llength $tree_members($key)] $total]
  }

  # Hold the sum to the design's own figure
  # design_power lists internal, switching, leakage and total for the design,
  # then for the sequential, combinational, clock, macro and pad groups.
  set design [sta::design_power $scene]
  set design_cells [expr {1e3 * ([lindex $design 3] - [lindex $design 19] - [lindex $design 23])}]
  puts [format "power_groups: %s: standard cells %.4f mW, %.4f mW by the design's sum" $run $cells_total $design_cells]
  if {abs($cells_total - $design_cells) > 1e-3 * abs($design_cells)} {
    error "the groups of $run do not add up to the design's standard-cell power"
  }
  set cells($run) $cells_total
}

# Give each run's share of full load
if {[info exists cells(workload)] && $cells(workload) > 0} {
  foreach {run vcd} $runs {
    puts [format "power_groups: %s over workload %.1f%%" $run [expr {100.0 * $cells($run) / $cells(workload)}]]
  }
}
if {[info exists result]} {
  close $result
  puts "power_groups: wrote $::env(POWER_RESULT)"
}
