# Placement with repair

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# Give every tied pin its own tie cell
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 2 [join $tie /]
}

# Put each tie cell beside the pin that it ties
# The new tie cells stand where the old one stood, often far from their pin
# and across a channel's mouth. The spare clusters keep their own tie cells.
if {[info exists tie_beside_pin]} {
  set tie_outputs [dict create {*}$tie_high {*}$tie_low]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master] || [string match spare_c* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
  puts "place: $moved tie cells moved beside their pins"
}

# Remove the channel blockages, which steered global placement only
# The legalizer takes a partial blockage for a full one and would push the wrappers' registers out of the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, load and fanout, the scan enable tree included
# The scan enable is a constant in the functional mode, so its port net is
# repaired with the router's option for ports under case analysis.
estimate_parasitics -placement
repair_design {*}$repair_case_port_options -max_utilization $max_utilization
detailed_placement

# Repair setup in every mode and corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports/6_place_cells.txt
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "place: %s worst setup slack %.3f ns, hold slack %.3f ns" $name \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_limits.txt
report_net -digits 3 $scan_enable_port > $reports/6_place_scan_enable.txt

# Estimate the static drop, fed over every supply pin, at the slow corner's supply
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner [get_scenes func_slow]
}

save_stage 6_place
