# Floorplan, macro columns and pins

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell area with every flop counted as its scan twin
array set scan_twin $scan_pairs
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the starting utilization at aspect 1.5, long edge north
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
if {[info exists outline_utilization_floor] && $outline_utilization_floor} {
  # Whole sites and rows no more than the rule's, so the starting
  # utilization is the target or more
  set sites [expr {int(floor(sqrt($core_area * $aspect_ratio) / $site_width))}]
  set rows [expr {int(floor(sqrt($core_area / $aspect_ratio) / $row_height))}]
} else {
  set sites [expr {int(round(sqrt($core_area * $aspect_ratio) / $site_width))}]
  set rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
}
puts [format "floorplan: the %.0f %% rule gives %d rows of %d sites" [expr {100.0 * $target_utilization}] $rows $sites]

# Keep the die within its area bound, taking a row or a column of sites,
# whichever leaves the aspect nearer its target
if {[info exists die_area_max]} {
  proc die_area {sites rows} {
    global site_width row_height core_margin_x core_margin_y
    expr {($sites * $site_width + 2 * $core_margin_x) * ($rows * $row_height + 2 * $core_margin_y)}
  }
  while {[die_area $sites $rows] > $die_area_max} {
    set fewer_sites [expr {abs(($sites - 1) * $site_width / ($rows * $row_height) - $aspect_ratio)}]
    set fewer_rows [expr {abs($sites * $site_width / (($rows - 1) * $row_height) - $aspect_ratio)}]
    if {$fewer_sites <= $fewer_rows} {
      incr sites -1
    } else {
      incr rows -1
    }
  }
  puts [format "floorplan: die %.0f um2 within the bound of %.0f um2 at %d rows of %d sites" \
    [die_area $sites $rows] $die_area_max $rows $sites]
}

# Keep the frozen outline
if {[info exists frozen_sites]} {
  set sites $frozen_sites
  set rows $frozen_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d flops, cells %.0f um2 with scan, macros %.0f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites, utilization %.2f %%" \
  $core_width $core_height $rows $sites [expr {100.0 * $utilization}]]

initialize_floorplan -site $site -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

# Make tracks on the cells' grid
# The technology LEF pitches do not match the cell pins, so the lower layers get 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Find the core
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Find the macros by master and bank index
set macros [macro_instances]
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] instances of $macro_master, 8 expected"
}
foreach inst $macros {
  set bank([macro_index $inst]) $inst
}
if {[array size bank] != 8} {
  error "floorplan: bank indexes [lsort [array names bank]] are not 0 to 7"
}
set macro [$db findMaster $macro_master]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]

# Stack each column from the south edge
# A bank's buffer 0 macro is mirrored (pins on top) and faces its buffer 1 macro across the channel.
# The two banks of a column stand back to back, so no row is left between them.
set channel_rows [expr {int(ceil(($macro_height + $channel_min_height) / $row_height))}]
set pair_pitch [expr {$channel_rows * $row_height}]
set channel_height [expr {$pair_pitch - $macro_height}]
set stack_height [expr {2 * ($pair_pitch + $macro_height)}]
if {$stack_height > $core_height} {
  error "floorplan: macro column of $stack_height um does not fit a core of $core_height um"
}
set lower_y(0) $core_y0
set upper_y(0) [expr {$core_y0 + $pair_pitch}]
set lower_y(1) [expr {$upper_y(0) + $macro_height}]
set upper_y(1) [expr {$lower_y(1) + $pair_pitch}]
set column_x(0) $core_x0
set column_x(1) [expr {$core_x1 - $macro_width}]

foreach m [lsort -integer [array names bank]] {
  set buffer [expr {($m >> 2) & 1}]
  set beam [expr {($m >> 1) & 1}]
  set range [expr {$m & 1}]
  if {$buffer == 0} {
    set y $lower_y($range)
    set orientation MX
  } else {
    set y $upper_y($range)
    set orientation R0
  }
  place_macro -macro_name [$bank($m) getName] -location [list $column_x($beam) $y] -orientation $orientation -exact
  $bank($m) setPlacementStatus FIRM
  puts [format "floorplan: bank %d (buffer %d, beam parity %d, range parity %d) at %.2f %.2f %s" \
    $m $buffer $beam $range $column_x($beam) $y $orientation]
}

# Check the channel height against the nets that cross its mouth
# Only the horizontal signal layers pass the mouth.
set tracks 0
foreach layer $channel_layers {
  set pitch [microns [[[$db getTech] findLayer $layer] getPitchY]]
  incr tracks [expr {int($channel_height / $pitch)}]
}
puts [format "floorplan: channel %.2f um, %d horizontal tracks for about %d nets (%.0f %%)" \
  $channel_height $tracks $channel_planned_nets [expr {100.0 * $channel_planned_nets / $tracks}]]
set planned_share 0.5
if {[info exists channel_planned_share]} {
  set planned_share $channel_planned_share
}
if {$channel_planned_nets > $planned_share * $tracks} {
  error [format "floorplan: channel mouth over %.0f %% full" [expr {100.0 * $planned_share}]]
}

# Cut rows around the macros and drop slivers
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Keep the channels from filling with logic that belongs to the centre column
foreach beam {0 1} {
  foreach range {0 1} {
    set x0 $column_x($beam)
    set x1 [expr {$x0 + $macro_width}]
    set y0 [expr {$lower_y($range) + $macro_height}]
    set y1 [expr {$upper_y($range)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_max_density
  }
}

# Thin out the centre column beside the back-to-back macros, where the wires
# between the upper and lower channels pass
if {[info exists neck_max_density]} {
  set neck [list [expr {$column_x(0) + $macro_width}] $upper_y(0) $column_x(1) [expr {$lower_y(1) + $macro_height}]]
  create_blockage -region $neck -max_density $neck_max_density
}

source $flow_dir/pins.tcl

save_stage 1_floorplan
