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
  set swire [odb::dbSWire_create $net ROUTED]
  set index -1
  foreach shape [wire_shapes $wire] {
    incr index
    if {$index in $leave_out} {
      continue
    }
    lassign $shape kind object layers place box
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$place NONE
    } else {
      odb::dbSBox_create $swire $object {*}$box NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $swire
}
