# Utilization of the final layout and of the synthesized netlist

set check utilization
source [file join [file dirname [file normalize [info script]]] common.tcl]

set result [need_env CHECK_RESULT]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sum the areas of the final layout over its core
if {[info exists ::env(CHECK_LAYOUT)]} {
  set block [read_layout $::env(CHECK_LAYOUT)]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0.0
  set fill 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set area [area_of $inst]
    if {[is_macro $inst]} {
      set macros [expr {$macros + $area}]
    } elseif {[master_of $inst] in [concat $filler_cells $decap_cells]} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  puts [format "utilization: core %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] \
    [ord::dbu_to_microns [$core dy]] $core_area]
  puts [format "utilization: %d cells %.0f um2, fill %.0f um2, macros %.0f um2" $count $cells $fill $macros]
  puts [format "utilization: final %.1f%% without fill, %.1f%% with fill (cells and macros over the core)" \
    [expr {100 * ($cells + $macros) / $core_area}] [expr {100 * ($cells + $fill + $macros) / $core_area}]]
  set output [open $result w]
  puts $output "core_um2 $core_area"
  close $output
  finish 0
}

# Sum the synthesized netlist, every flop at the area of its scan twin
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_cell_lib
read_liberty $macro_slow_lib
read_verilog [need_file [need_env CHECK_SYNTH_NETLIST] netlist]
link_design $design
set block [ord::get_db_block]
set core_area [need_env CHECK_CORE_AREA]
array set scan_twin $scan_pairs
set cells 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[info exists scan_twin($master)]} {
    set twin [[ord::get_db] findMaster $scan_twin($master)]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flops
  } else {
    set area [area_of $inst]
  }
  if {[is_macro $inst]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set start [expr {100 * ($cells + $macros) / $core_area}]
puts [format "utilization: synthesized netlist %d cells %.0f um2 (%d flops as scan flops), macros %.0f um2" \
  [llength [$block getInsts]] $cells $flops $macros]
puts [format "utilization: starting %.2f%% of the final core" $start]
set output [open $result w]
puts $output "start_pct $start"
close $output
finish 0
