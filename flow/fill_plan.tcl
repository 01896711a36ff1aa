# Fill plan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill_settings.tcl]

set clock_tree_built 1
load_stage 11_decap $build_dir/10_eco
set block [ord::get_db_block]
set plan_file $build_dir/11_fill.plan
set plan [open $plan_file w]

proc write_box {plan kind box {layer ""}} {
  puts $plan [string trim "$kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
}

# Write the settings in database units
foreach {layer width} $fill_edge_band {
  puts $plan "edge $layer [dbu $width]"
}
puts $plan "macro_layers $fill_macro_layers"
dict for {layer stages} $fill_metal_stages {
  puts $plan "stages $layer $stages"
}
foreach name {macro_halo cell_halo pin_halo net_space net_cover clock_space clock_cover} {
  puts $plan "$name [dbu [set fill_$name]]"
}

# Write the outline, the rows and the macros
write_box $plan die [$block getDieArea]
foreach row [$block getRows] {
  write_box $plan row [$row getBBox]
}
foreach inst [macro_instances] {
  write_box $plan macro [$inst getBBox]
}

# Write the signal pins
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_box $plan pin $box [[$box getTechLayer] getName]
      incr pin_count
    }
  }
}

# Collect the clock nets and the nets on paths with little setup slack
# Every path under the threshold counts, not only the worst to each endpoint.
set nets [dict create]
foreach net [clock_nets] {
  dict set nets [$net getName] $net
}
set clock_count [dict size $nets]
foreach scene [get_scenes] {
  foreach path_end [find_timing_paths -path_delay max -scene $scene -slack_max $fill_timing_slack \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach point [get_property $path_end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL"} {
        error "fill: no database net [get_full_name $net]"
      }
      dict set nets [$db_net getName] $db_net
    }
  }
}

# Write the wires of those nets, the clock nets apart
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set wire_count 0
set clock_names [lmap net [clock_nets] {$net getName}]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kind [expr {$name in $clock_names ? "clock" : "wire"}]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $plan "$kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    incr wire_count
  }
}
close $plan
puts [format "fill: %d clock nets and %d nets on paths under %.2f ns of setup slack, %d wire shapes" \
  $clock_count [expr {[dict size $nets] - $clock_count}] $fill_timing_slack $wire_count]
puts "fill: [llength [macro_instances]] macros, $pin_count signal pin shapes, plan in $plan_file"
