# Global route

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Put an antenna diode at every input port
# The abstract of the block carries no gate area behind its pins, so the chip's
# router cannot see the gates that a net into the block reaches.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set inst [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "route: $diodes diodes at input ports"

# Keep the nets into the spare clock gates' GATE on the layers given, where the layout asks
if {[info exists spare_gate_layers]} {
  lassign $spare_clock_gate gate_master gate_tied gate_scan
  set gate_nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || [[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    set net [[$inst findITerm $gate_scan] getNet]
    if {$net ne "NULL" && [$net getName] ni $gate_nets} {
      lappend gate_nets [$net getName]
    }
  }
  keep_nets_on_layers $gate_nets $spare_gate_layers
  puts "route: [llength $gate_nets] nets into the spare clock gates' $gate_scan kept on $spare_gate_layers"
}

# Route with capacity kept back on each layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/8_congestion.rpt -verbose

# Count the nets through each channel mouth on each layer, against its tracks
set tech [[ord::get_db] getTech]
foreach mouth [channel_mouths] {
  lassign $mouth name x bottom top
  set crossing [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$layer in $channel_layers && [microns [$box xMin]] < $x && $x < [microns [$box xMax]]
          && $bottom < $middle && $middle < $top} {
        dict set crossing $layer [$net getName] 1
      }
    }
  }
  set line [format "route: %s, mouth at x %.1f:" $name $x]
  set total 0
  foreach layer $channel_layers {
    set pitch [microns [[$tech findLayer $layer] getPitchY]]
    set tracks [expr {int(($top - $bottom) / $pitch)}]
    set capacity [expr {int($tracks * (1.0 - [dict get $layer_adjustments $layer]))}]
    set used [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    incr total $used
    append line [format " %s %d of %d (%.0f %%)" $layer $used $capacity [expr {100.0 * $used / $capacity}]]
  }
  puts "$line, $total in all"
}

# Repair on global routes
# Setup repair sizes cells down where the estimate shows slack, so slew is
# repaired after it, well under the Liberty limit. A weak cell on a long route
# can gain half its wire load in detailed routing.
estimate_parasitics -global_routing
report_slack global
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_design {*}$repair_case_port_options -slew_margin $route_slew_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/8_antennas.txt

# Fill the rows before detailed routing
filler_placement $filler_cells
global_connect
check_placement

# Report
estimate_parasitics -global_routing
report_design_area
report_slack global_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/8_global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/8_global_route_hold.txt

save_stage 8_global_route
