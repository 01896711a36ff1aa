# Repair on the routed layout

source [file join [file dirname [info script]] common.tcl]

# Time the routed layout at each corner's RC
set clock_tree_built 1
load_stage 9_detail_route $build_dir/9_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports
report_slack routed
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/10_eco_routed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/10_eco_routed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_routed_limits.txt

# Count what misses the margins or breaks a limit
# The read data pins always break the macro's Liberty capacitance limit and
# their nets are dont_touch, so they are left out of the count.
set worst_setup 1e9
set worst_hold 1e9
foreach scene [get_scenes] {
  set worst_setup [expr {min($worst_setup, [sta::worst_slack -max -scene $scene])}]
  set worst_hold [expr {min($worst_hold, [sta::worst_slack -min -scene $scene])}]
}
set limit_violations 0
set file [open $reports/10_eco_routed_limits.txt]
foreach line [split [read $file] \n] {
  if {[string match *VIOLATED* $line] && ![string match */$macro_read_pins* [lindex $line 0]]} {
    incr limit_violations
  }
}
close $file
puts [format "eco: router's timer, setup slack %.3f ns, hold slack %.3f ns" $worst_setup $worst_hold]

# Judge the margins by OpenROAD's timer, one mode and corner a session
# The router's timer derates the clock of the register that port budgets
# count from late at the launch and early at the capture, so port to port
# paths read about 0.15 ns worse than sign-off finds them. The scene files
# come from scene_timing.tcl, which times as sign-off does.
if {[info exists eco_judge_by_scene] && $eco_judge_by_scene} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach scene [get_scenes] {
    set file [open $build_dir/9_detail_route_[get_name $scene].timing]
    lassign [read $file] name setup hold
    close $file
    puts [format "eco: %s in OpenROAD's timer, setup slack %.3f ns, hold slack %.3f ns" $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
set setup_target [expr {$eco_setup_margin + $eco_fill_allowance}]
# A layout whose fill costs hold may aim its hold repair above the margin too
if {![info exists eco_hold_fill_allowance]} {
  set eco_hold_fill_allowance 0.0
}
set hold_target [expr {$eco_hold_margin + $eco_hold_fill_allowance}]
set repair [expr {$worst_setup < $setup_target || $worst_hold < $hold_target || $limit_violations > 0}]
puts [format "eco: setup slack %.3f ns against a margin of %.3f, hold slack %.3f ns against %.3f, %d limit violations" \
  $worst_setup $setup_target $worst_hold $hold_target $limit_violations]

# Save the layout as it is when nothing needs repair
if {!$repair} {
  puts "eco: nothing to repair"
  save_stage 10_eco
  exit
}

# Take out the filler cells, so that new and larger cells find room
remove_fillers

# Note every cell and the pins of every net before the repair
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair limits, then setup and hold with margins, in every mode and corner
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design {*}$repair_case_port_options -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_target -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_target -max_utilization $max_utilization {*}$eco_hold_options

# Find the new, resized and moved cells
proc changed_cells {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}
set changed [changed_cells $block $cells_before]
set added 0
set file [open $reports/10_eco_changes.txt w]
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    puts $file "new $name $master"
    incr added
  } else {
    puts $file "changed $name [lindex [dict get $cells_before $name] 0] $master"
  }
}
close $file
puts "eco: [llength $changed] cells changed, $added of them new"

# Legalize the changed cells alone
# Every other placed cell is locked, so that the legalizer cannot move it off its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net whose pins changed or moved
set rerouted [dict create]
foreach inst [changed_cells $block $cells_before] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set rerouted [$iterm getNet] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set rerouted $net 1
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[lsort $pins] ne [dict get $pins_before $name]} {
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again"

# Route the changed nets
global_route -end_incremental
set held {}
if {[info exists spare_pin_keepout]} {
  source [file join [file dirname [info script]] spare_pins.tcl]
  set held [hold_spare_pins]
}
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {[llength $held] && [info exists spare_pins_mend_first] && $spare_pins_mend_first} {
  set violations [mend_released $held $violations $reports/10_eco_drc.rpt]
  set held {}
}

# Repair antennas that the new wires break
set antennas [check_antennas -report_file $reports/10_eco_antennas.txt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/10_eco_antennas.txt]
}
if {[llength $held]} {
  lassign [release_and_mend $held $violations $antennas $reports/10_eco_drc.rpt $reports/10_eco_antennas.txt] \
    violations antennas
}
puts "eco: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "eco: the repaired layout is not routed clean"
}

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement

# Save the layout
save_stage 10_eco

# Report the repaired layout
# New and rerouted nets are timed on estimates here. The finish stage reads
# the layout extracted again.
report_design_area
report_slack eco
