# Pins by edge and order

set block [ord::get_db_block]

# Read the port order
proc expand_port {name} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
    return [list $name]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$base\[$i\]"
  }
  return $bits
}

set order_file [open $pin_file]
foreach edge {north south west east} {
  set before($edge) {}
  set centre($edge) {}
  set after($edge) {}
}
while {[gets $order_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name mark
  foreach port [expand_port $name] {
    if {$mark eq "centre"} {
      lappend centre($edge) $port
    } elseif {[llength $centre($edge)] > 0} {
      lappend after($edge) $port
    } else {
      lappend before($edge) $port
    }
    set listed($port) $edge
  }
}
close $order_file

# Check that the list and the design have the same ports
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {VDD*} $name] || [string match {VSS*} $name]} {
    continue
  }
  if {![info exists listed($name)]} {
    error "pins: port $name is not in $pin_file"
  }
  set present($name) 1
}
foreach name [array names listed] {
  if {![info exists present($name)]} {
    error "pins: $name in $pin_file is no port of $design"
  }
}

# Find the free span of each edge beside the macros
proc free_span {edge} {
  global core_x0 core_y0 core_x1 core_y1 pin_corner_keepout macro_halo_x macro_halo_y
  if {$edge eq "north" || $edge eq "south"} {
    set low [expr {$core_x0 + $pin_corner_keepout}]
    set high [expr {$core_x1 - $pin_corner_keepout}]
  } else {
    set low [expr {$core_y0 + $pin_corner_keepout}]
    set high [expr {$core_y1 - $pin_corner_keepout}]
  }
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    switch $edge {
      south {
        if {$y0 > $core_y0 + $macro_halo_y} continue
        if {$x1 < ($core_x0 + $core_x1) / 2} {
          set low [expr {max($low, $x1 + $pin_corner_keepout)}]
        } else {
          set high [expr {min($high, $x0 - $pin_corner_keepout)}]
        }
      }
      north {
        if {$y1 < $core_y1 - $macro_halo_y} continue
        if {$x1 < ($core_x0 + $core_x1) / 2} {
          set low [expr {max($low, $x1 + $pin_corner_keepout)}]
        } else {
          set high [expr {min($high, $x0 - $pin_corner_keepout)}]
        }
      }
      west {
        if {$x0 > $core_x0 + $macro_halo_x} continue
        set low [expr {max($low, $y1 + $pin_corner_keepout)}]
      }
      east {
        if {$x1 < $core_x1 - $macro_halo_x} continue
        set low [expr {max($low, $y1 + $pin_corner_keepout)}]
      }
    }
  }
  if {$high <= $low} {
    error "pins: no free span on the $edge edge"
  }
  return [list $low $high]
}

proc spread {ports low high} {
  set count [llength $ports]
  set places {}
  if {$count == 1} {
    return [list [expr {($low + $high) / 2.0}]]
  }
  set step [expr {($high - $low) / ($count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$low + $i * $step}]
  }
  return $places
}

# Place each edge
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set centre_pitch [expr {8 * $site_width}]

foreach edge {north south west east} {
  set ports [concat $before($edge) $centre($edge) $after($edge)]
  if {[llength $ports] == 0} {
    continue
  }
  lassign [free_span $edge] low high
  if {[llength $centre($edge)] > 0} {
    set middle [expr {($low + $high) / 2.0}]
    set half [expr {([llength $centre($edge)] - 1) * $centre_pitch / 2.0}]
    set places [concat \
      [spread $before($edge) $low [expr {$middle - $half - $clock_pin_gap}]] \
      [spread $centre($edge) [expr {$middle - $half}] [expr {$middle + $half}]] \
      [spread $after($edge) [expr {$middle + $half + $clock_pin_gap}] $high]]
  } else {
    set places [spread $ports $low $high]
  }
  foreach port $ports place $places {
    switch $edge {
      north { set location [list $place $die_y1]; set layer $pin_layer_vertical }
      south { set location [list $place $die_y0]; set layer $pin_layer_vertical }
      west { set location [list $die_x0 $place]; set layer $pin_layer_horizontal }
      east { set location [list $die_x1 $place]; set layer $pin_layer_horizontal }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $ports] $edge $low $high]
}
