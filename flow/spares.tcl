# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Index the rows and the scan flops' clocks
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {plain scan} $scan_pairs {
  set is_scan($scan) 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[info exists is_scan([[$inst getMaster] getName])]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [clock_root [$inst findITerm CLK]]]
  }
}

# Find the row nearest a point that spans its x
proc nearest_row {x y} {
  global rows
  set best ""
  set best_distance 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Take the clock of most flops near a point
proc nearby_clock {x y} {
  global flops spare_clock_neighbours
  set ranked {}
  foreach flop $flops {
    lassign $flop fx fy clock
    lappend ranked [list [expr {hypot($fx - $x, $fy - $y)}] $clock]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_clock_neighbours - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set clock ""
  set most 0
  dict for {name count} $votes {
    if {$name ne "" && $count > $most} {
      set clock $name
      set most $count
    }
  }
  return $clock
}

# Move the next spot along the block, and to the row above at its end
proc advance {inst} {
  global x y x0 block_width row_dbu
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  if {$x > $x0 + $block_width} {
    set x $x0
    set y [expr {$y + $row_dbu}]
    lassign [nearest_row [expr {$x0 + $block_width / 2}] $y] next gap
    if {$gap > 0} {
      set y [expr {$y - 2 * $row_dbu}]
    }
  }
}

proc make_inst {master_name name x y} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the cluster points: the grid, then the middle of each unit named
lassign $spare_origin origin_x origin_y
lassign $spare_pitch pitch_x pitch_y
set die [$block getDieArea]
set points {}
for {set j 0} {[dbu [expr {$origin_y + $j * $pitch_y}]] < [$die yMax]} {incr j} {
  for {set i 0} {[dbu [expr {$origin_x + $i * $pitch_x}]] < [$die xMax]} {incr i} {
    lappend points [list [dbu [expr {$origin_x + $i * $pitch_x}]] [dbu [expr {$origin_y + $j * $pitch_y}]]]
  }
}
foreach unit $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no cell of unit $unit"
  }
  set middle [expr {[llength $xs] / 2}]
  lappend points [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Keep clusters out of the macro channels and their mouths
# A channel is the gap between two macros of one column, and its read and
# write buses run along both macro edges. A grade that sets a clearance drops
# every point within it of a channel.
set channel_boxes {}
if {[info exists spare_channel_clearance]} {
  set clearance [dbu $spare_channel_clearance]
  set macro_boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach lower $macro_boxes {
    foreach upper $macro_boxes {
      lassign $lower lx0 ly0 lx1 ly1
      lassign $upper ux0 uy0 ux1 uy1
      set gap [expr {$uy0 - $ly1}]
      if {$lx0 == $ux0 && $gap > 0 && $gap < [dbu [expr {2 * $channel_min_height}]]} {
        lappend channel_boxes [list [expr {$lx0 - $clearance}] [expr {$ly1 - $clearance}] \
          [expr {$lx1 + $clearance}] [expr {$uy0 + $clearance}]]
      }
    }
  }
}
proc near_channel {x y} {
  global channel_boxes
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Make each cluster at its point
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set clusters 0
set spares 0
set ties 0
set gates 0
set dropped {}
set kept_out {}
set clock_count [dict create]
foreach point $points {
  lassign $point px py
  lassign [nearest_row $px $py] row distance
  if {$row eq "" || $distance > [dbu $spare_reach]} {
    lappend dropped [format "(%.0f, %.0f)" [microns $px] [microns $py]]
    continue
  }
  if {[near_channel $px $py]} {
    lappend kept_out [format "(%.0f, %.0f)" [microns $px] [microns $py]]
    continue
  }
  set name [format "spare_c%02d" $clusters]
  incr clusters

  # Start the block on the row nearest the point, and stack rows upward within the rows' span
  lassign $row row_x0 row_y0 row_x1 row_y1
  set block_width [dbu $spare_block_width]
  set x0 [expr {max($row_x0, min($row_x1 - $block_width, $px - $block_width / 2))}]
  set x0 [expr {$row_x0 + (($x0 - $row_x0) / $site_dbu) * $site_dbu}]
  set x $x0
  set y $row_y0
  set cells {}
  foreach {kind count} $spare_cluster {
    for {set k 0} {$k < $count} {incr k} {
      regsub {_[0-9]+$} $kind {} short
      lappend cells [list sg13g2_$kind ${name}_${short}_$k]
    }
  }
  set inputs {}
  set resets {}
  set kept {}
  foreach cell $cells {
    lassign $cell master_name inst_name
    set inst [make_inst $master_name $inst_name $x $y]
    advance $inst
    incr spares

    # Clock the flop as most of its neighbours, and leave its scan input to the chains
    # Behind a clock gate of its own, the flop takes no clock in function mode,
    # since one enable is tied low and the other is scan_en, so it shifts.
    if {$master_name eq $spare_flop} {
      set clock [nearby_clock $px $py]
      if {$clock eq ""} {
        error "spares: no clock near $name"
      }
      set clock_net [[$block findBTerm $clock] getNet]
      if {[info exists spare_clock_gate]} {
        lassign $spare_clock_gate gate_master gate_tied gate_scan
        regsub -all {^sg13g2_|_[0-9]+$} $gate_master {} gate_kind
        set gate [make_inst $gate_master ${name}_${gate_kind}_0 $x $y]
        advance $gate
        incr gates
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm $gate_scan] connect $scan_enable
        lappend inputs [$gate findITerm $gate_tied]
        set clock_net [odb::dbNet_create $block ${name}_gclk]
        [$gate findITerm GCLK] connect $clock_net
      }
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable
      lappend resets [$inst findITerm RESET_B]
      lappend inputs [$inst findITerm D]
      dict incr clock_count $clock
      continue
    }
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # Tie the inputs low, a tie cell for every few pins, and the flop's reset high
  # A patch can take either kind of tie net for a constant.
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [make_inst [lindex $tie_low 0] ${name}_tielo_$ties $x $y]
    advance $tie
    set net [odb::dbNet_create $block ${name}_low_$ties]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend kept $tie $net
    incr ties
  }
  set tie [make_inst [lindex $tie_high 0] ${name}_tiehi_0 $x $y]
  set net [odb::dbNet_create $block ${name}_high_0]
  [$tie findITerm [lindex $tie_high 1]] connect $net
  foreach iterm $resets {
    $iterm connect $net
  }
  incr ties

  # Keep repair off the spare gates, the tie cells and their nets
  foreach object [concat $kept $tie $net] {
    $object setDoNotTouch 1
  }
  puts [format "spares: %s at (%.1f, %.1f) um, %d inputs tied" $name [microns $x0] [microns $row_y0] \
    [expr {[llength $inputs] + [llength $resets]}]]
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, dropped on macros %s" \
  $clusters $spares $ties [join $dropped ", "]]
if {$gates} {
  puts "spares: $gates spare flops behind a clock gate of their own, $gate_tied tied low and $gate_scan on $scan_enable_port"
}
if {[llength $kept_out]} {
  puts "spares: kept out of the macro channels [join $kept_out {, }]"
}
dict for {clock count} $clock_count {
  puts "spares: $count spare flops on $clock"
}
