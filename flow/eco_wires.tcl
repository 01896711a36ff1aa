# Wires of a routed layout in a scratch session

# List a wire's shapes: each a via with its layers and place, or a box on a layer
proc wire_shapes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list via $via [list [$via getBottomLayer] [$via getTopLayer]] [$shape getViaXY] $box]
    } else {
      lappend found [list box [$shape getTechLayer] [list [$shape getTechLayer]] {} $box]
    }
  }
  return $found
}

# Turn a net's wire into fixed special shapes, so the router can neither move nor route it again
# The shapes whose indices are given to leave out are dropped.
proc freeze_wire {net {leave_out {}}} {
  set wire [$net getWire]
  set kept {}
  set index -1
  foreach shape [wire_shapes $wire] {
    incr index
    if {$index ni $leave_out} {
      lappend kept $shape
    }
  }
  set swire [fixed_shapes $net $kept]
  odb::dbWire_destroy $wire
  $net setSpecial
  return $swire
}

# Give a net shapes of wire_shapes as a special wire of fixed shapes
proc fixed_shapes {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object layers place box
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$place NONE
    } else {
      odb::dbSBox_create $swire $object {*}$box NONE
    }
  }
  return $swire
}

# Tell whether a net of the base has wires above the ECO's layers
proc eco_held {name} {
  global block eco_layers
  set top [[[ord::get_db] getTech] findLayer [lindex [split $eco_layers -] 1]]
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes $wire] {
    if {[[lindex $shape 2 end] getRoutingLevel] > [$top getRoutingLevel]} {
      return 1
    }
  }
  return 0
}

# Find the shapes of a net's wire that served only the given pins
# Each is {index via NAME X Y} or {index box LAYER X0 Y0 X1 Y1}, the index
# counting the shapes of wire_shapes. The Via1 shapes on the pins go first,
# then, step by step from them, each shape up to the top layer given that
# touches no remaining pin and meets at most one remaining shape. A shape
# that meets one above the top layer stays, since it may be that via's only
# landing and would leave it short of the minimum area.
proc pin_stub {net pins top_level} {
  set shapes [wire_shapes [$net getWire]]
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] kind object layers place box
    set names($i) [lmap layer $layers {$layer getName}]
    set level($i) [tcl::mathfunc::max {*}[lmap layer $layers {$layer getRoutingLevel}]]
    set rect($i) $box
    set point($i) $place
  }
  set pin_boxes [lmap iterm $pins {rect_of [$iterm getBBox]}]
  set other_pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $pins} {
      lappend other_pins [rect_of [$iterm getBBox]]
    }
  }

  # Take the vias that land on the pins
  set gone {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $names($i) 0] ne "Metal1" || $point($i) eq ""} {
      continue
    }
    lassign $point($i) x y
    foreach box $pin_boxes {
      if {[touches [list $x $y $x $y] $box]} {
        lappend gone $i
      }
    }
  }

  # Follow what then leads nowhere
  set frontier $gone
  while {[llength $frontier]} {
    set next {}
    foreach i $frontier {
      for {set j 0} {$j < $count} {incr j} {
        if {$j in $gone || $level($j) > $top_level || ![joined $names($i) $rect($i) $names($j) $rect($j)]} {
          continue
        }
        set meets 0
        set held 0
        for {set k 0} {$k < $count} {incr k} {
          if {$k != $j && $k ni $gone && [joined $names($j) $rect($j) $names($k) $rect($k)]} {
            incr meets
            incr held [expr {$level($k) > $top_level}]
          }
        }
        set at_pin 0
        if {[lindex $names($j) 0] eq "Metal1"} {
          foreach box $other_pins {
            if {[touches $rect($j) $box]} {
              set at_pin 1
            }
          }
        }
        if {!$at_pin && !$held && $meets <= 1} {
          lappend gone $j
          lappend next $j
        }
      }
    }
    set frontier $next
  }

  set stub {}
  foreach i [lsort -integer $gone] {
    lassign [lindex $shapes $i] kind object layers place box
    if {$kind eq "via"} {
      lappend stub [list $i via [$object getName] {*}$place]
    } else {
      lappend stub [list $i box [lindex $names($i) 0] {*}$box]
    }
  }
  return $stub
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Tell whether two shapes share a layer and touch
proc joined {layers_a rect_a layers_b rect_b} {
  foreach layer $layers_a {
    if {$layer in $layers_b} {
      return [touches $rect_a $rect_b]
    }
  }
  return 0
}
