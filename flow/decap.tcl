# Decap cells in the row gaps

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/10_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set spacing [$metal1 getSpacing]

# Take out the filler cells, so that the gaps show
remove_fillers

# Collect the Metal1 shapes of the signal wires, row by row
# A via's whole box counts, which is larger than its Metal1 pad.
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_bottom [[[lindex $rows 0] getBBox] yMin]
proc row_index {y} {
  global row_bottom row_height
  return [expr {($y - $row_bottom) / $row_height}]
}
set wires [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set index [row_index [expr {[$shape yMin] - $spacing}]]} {$index <= [row_index [expr {[$shape yMax] + $spacing}]]} {incr index} {
      dict lappend wires $index $box
    }
  }
}

# Collect the placed cells, row by row
set cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set index [row_index [$box yMin]]} {$index <= [row_index [expr {[$box yMax] - 1}]]} {incr index} {
    dict lappend cells $index [list [$box xMin] [$box xMax]]
  }
}

# Place decaps in each gap, one site away from any cell
# Decap Metal1 lies 0.13 um inside the cell's edge, so a neighbour's Metal1
# near its own edge can break the Metal1 spacing rule. A filler site between
# them keeps both apart, and a decap is left out where a signal wire's Metal1
# comes closer than the spacing rule.
set decaps [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set count [dict create]
set placed 0
foreach row $rows {
  set box [$row getBBox]
  set index [row_index [$box yMin]]
  set site [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [expr {[dict exists $cells $index] ? [dict get $cells $index] : {}}]]
  set near [expr {[dict exists $wires $index] ? [dict get $wires $index] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  set left [$box xMin]
  set left_cell 0
  foreach span $spans {
    lassign $span cell_left cell_right
    set start [expr {$left + ($left_cell ? $site : 0)}]
    set end [expr {$cell_left < [$box xMax] ? $cell_left - $site : [$box xMax]}]
    foreach master $decaps {
      set width [$master getWidth]
      while {$start + $width <= $end} {
        set x1 [expr {$start - $spacing}]
        set x2 [expr {$start + $width + $spacing}]
        set y1 [expr {[$box yMin] - $spacing}]
        set y2 [expr {[$box yMax] + $spacing}]
        set blocked 0
        foreach wire $near {
          lassign $wire wx1 wy1 wx2 wy2
          if {$wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          incr start $site
          continue
        }
        set inst [odb::dbInst_create $block $master DECAP_[incr placed]]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [$box yMin]
        $inst setPlacementStatus PLACED
        dict incr count [$master getName]
        incr start $width
      }
    }
    if {$cell_right > $left} {
      set left $cell_right
    }
    set left_cell 1
    if {$left >= [$box xMax]} {
      break
    }
  }
}
dict for {name number} $count {
  puts "decap: $number $name"
}

# Fill the rest of the rows
filler_placement $filler_cells
global_connect
check_placement
save_stage 11_decap
