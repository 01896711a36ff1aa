# Spare pin reach

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. eco_settings.tcl]
source [file join [file dirname [info script]] .. eco_wires.tcl]
# Run on four threads, since the check often runs beside a flow stage
set_thread_count 4

foreach name {REACH_DEF REACH_OUT} {
  if {![info exists ::env($name)]} {
    error "reach: $name is not set"
  }
}
set def_file $::env(REACH_DEF)
set out_dir $::env(REACH_OUT)
if {![file readable $def_file]} {
  error "reach: no DEF at $def_file"
}
file mkdir $out_dir

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $eco_layers -] bottom_layer top_layer

# Remove the fill, as the ECO does before it routes
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "reach: $def_file, [llength $fills] fill shapes removed"


proc iterm_of {key} {
  global block
  lassign [split $key /] inst pin
  return [[$block findInst $inst] findITerm $pin]
}

proc pin_centre {key} {
  set box [[iterm_of $key] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a wire lands on a pin, on the pin's own layer
proc wire_reaches {wire key} {
  set iterm [iterm_of $key]
  set pin [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object shape_layers place box
    lassign $box x0 y0 x1 y1
    if {[[lindex $shape_layers 0] getName] ni $layers} {
      continue
    }
    if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
      return 1
    }
  }
  return 0
}

# Find the tie nets of every cluster
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_tie(lo|hi)_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] $cluster
    }
  }
}

# Sort every pin of the cluster cells
# An open pin and a pin on a tie net of its own cluster get a trial net. A pin
# on any other net keeps the base's wire, which must land on it.
set cells {}
set members [dict create]
set trial_pins {}
set held_pins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    continue
  }
  lappend cells $name
  set master($name) [[$inst getMaster] getName]
  set pins($name) {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set key $name/[[$iterm getMTerm] getName]
    lappend pins($name) $key
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $tie_nets [$net getName]] && [dict get $tie_nets [$net getName]] eq $cluster} {
      lappend trial_pins $key
      dict lappend members $cluster $key
      set cluster_of($key) $cluster
    } elseif {[$net getWire] ne "NULL" && [wire_reaches [$net getWire] $key]} {
      set result($key) reachable
      incr held_pins
    } else {
      set result($key) "wire of [$net getName] misses it"
      incr held_pins
    }
  }
}
if {![llength $cells]} {
  error "reach: no spare cells in $def_file"
}
set tie_count [llength [lsearch -all -regexp $cells {_tie(lo|hi)_[0-9]+$}]]
puts "reach: [llength $cells] cluster cells ([expr {[llength $cells] - $tie_count}] spares, $tie_count tie cells),\
  [llength $trial_pins] pins to try, $held_pins on the base's own nets"

# Take the tie nets off their pins
# The ECO routes a tie net again whenever it moves one of its pins, so its
# wire gives way here too.
dict for {name cluster} $tie_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}

# Freeze every other net
# Each becomes a special net with its wires as fixed shapes, as in the ECO, so
# the router can neither move nor route it again. A net of the base without
# wires would be routed with the trial nets, so such a layout is refused.
set frozen 0
set unrouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial]} {
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  freeze_wire $net
  incr frozen
}
puts "reach: $frozen nets frozen as fixed shapes"
if {[llength $unrouted]} {
  error "reach: [llength $unrouted] nets of the base have no wires, among them [lindex $unrouted 0]"
}

# Join pins into a trial net
proc trial_net {keys} {
  global block trial_nets
  set net [odb::dbNet_create $block reach_[dict size $trial_nets]]
  foreach key $keys {
    [iterm_of $key] connect $net
  }
  dict set trial_nets [$net getName] $keys
}

# Take the nearest partner at least 5 um away, or the farthest one
# A closer pair could be joined on Metal1 and never leave the pins.
proc partner {key candidates} {
  global dbu
  lassign [pin_centre $key] x y
  set best ""
  foreach candidate $candidates {
    lassign [pin_centre $candidate] cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    set far [expr {$distance >= 5.0}]
    if {$best eq "" || $far > $best_far
        || ($far == $best_far && ($far ? $distance < $best_distance : $distance > $best_distance))} {
      set best $candidate
      set best_far $far
      set best_distance $distance
    }
  }
  return $best
}

# Route the trial nets in rounds
# Each pin first shares a net with another untried pin of its cluster, half the
# cluster's pins away. The router stops on a pin that it cannot enter, which is
# then unreachable, and the round starts again without it. A net that ends
# unrouted or with a violation puts its pins on trial again.
set pending $trial_pins
set suspects [dict create]
set partners [dict create]
set_routing_layers -signal $eco_layers
for {set round 1} {[llength $pending]} {incr round} {
  if {$round > 200} {
    error "reach: [llength $pending] pins still undecided after 200 rounds"
  }

  # Pair the pending pins of each cluster
  # Untried pins go first. A pin on trial again shares its net with a proven
  # pin, and only one such net is made in a cluster at a time, so that a
  # violation between two trial nets cannot fail a pin.
  set trial_nets [dict create]
  set groups [dict create]
  set untried 0
  foreach key $pending {
    dict lappend groups $cluster_of($key) $key
    if {![dict exists $suspects $key]} {
      incr untried
    }
  }
  dict for {cluster keys} $groups {
    set fresh {}
    set retried {}
    foreach key $keys {
      if {[dict exists $suspects $key]} {
        lappend retried $key
      } else {
        lappend fresh $key
      }
    }
    if {$untried} {
      set retried {}
    }
    if {[llength $fresh] == 1} {
      set retried $fresh
      set fresh {}
    }
    set fresh [lsort -command {apply {{a b} {
      lassign [pin_centre $a] ax ay
      lassign [pin_centre $b] bx by
      expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} $fresh]
    set half [expr {[llength $fresh] / 2}]
    for {set k 0} {$k < $half} {incr k} {
      set keys [list [lindex $fresh $k] [lindex $fresh [expr {$k + $half}]]]
      if {$k == $half - 1 && [llength $fresh] % 2} {
        lappend keys [lindex $fresh end]
      }
      trial_net $keys
    }

    # Give one pin on trial again a proven partner
    if {![llength $retried]} {
      continue
    }
    set key [lindex $retried 0]
    set proven {}
    foreach other [dict get $members $cluster] {
      if {[info exists result($other)] && $result($other) eq "reachable"} {
        lappend proven $other
      }
    }
    if {![llength $proven]} {
      error "reach: no pin of $cluster has routed clean, so $key has no partner"
    }
    set mate [partner $key $proven]
    dict set partners $key $mate
    trial_net [list $key $mate]
  }
  if {![dict size $trial_nets]} {
    error "reach: no partner for [llength $pending] pins, among them [lindex $pending 0]"
  }

  # Route them on the ECO's layers alone
  # Antennas are left out, because a trial net has no driver.
  global_route
  file delete $out_dir/drc.rpt
  log_begin $out_dir/detail.log
  set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -skip_antennas -no_timing -output_drc $out_dir/drc.rpt -verbose 1} message]
  log_end
  set file [open $out_dir/detail.log]
  set text [read $file]
  close $file

  # Take the pins that the router cannot enter out of the trial
  # The router names some of them in warnings before it stops on the next.
  if {$failed} {
    set blocked [regexp -all -inline {No access point for spare_c[0-9]+_[a-z0-9]+_[0-9]+/[A-Za-z0-9_]+} $text]
    set blocked [lsort -unique [lmap entry $blocked {lindex $entry end}]]
    if {![llength $blocked]} {
      error "reach: the router stopped in round $round: $message"
    }
    foreach key $blocked {
      if {[lsearch -exact $pending $key] < 0} {
        error "reach: the router found no access point for $key, which is not on trial"
      }
      set result($key) "no access point"
    }
    puts "reach: round $round, [dict size $trial_nets] trial nets, [llength $blocked] pins without an access point"
  } else {

    # Count the violations of each trial net
    if {![file exists $out_dir/drc.rpt]} {
      error "reach: the router wrote no violation report in round $round"
    }
    set markers [dict create]
    set file [open $out_dir/drc.rpt]
    foreach name [regexp -all -inline {reach_[0-9]+} [read $file]] {
      dict incr markers $name
    }
    close $file
    set violations [detailed_route_num_drvs]
    if {$violations && ![dict size $markers]} {
      error "reach: $violations violations in round $round, none of them on a trial net"
    }

    # Judge each trial net
    set failures 0
    dict for {name keys} $trial_nets {
      set wire [[$block findNet $name] getWire]
      set reason ""
      if {[dict exists $markers $name]} {
        set reason "[dict get $markers $name] violations"
      } elseif {$wire eq "NULL"} {
        set reason unrouted
      } else {
        foreach key $keys {
          if {![wire_reaches $wire $key]} {
            set reason unrouted
          }
        }
      }
      if {$reason ne ""} {
        incr failures
      }
      foreach key $keys {
        if {[info exists result($key)]} {
          continue
        }
        if {$reason eq ""} {
          set result($key) reachable
        } elseif {[dict exists $suspects $key]} {
          set result($key) "$reason beside [dict get $partners $key]"
        } else {
          dict set suspects $key $reason
        }
      }
    }
    puts "reach: round $round, [dict size $trial_nets] trial nets, $failures unrouted or with violations"
  }
  set pending [lmap key $pending {expr {[info exists result($key)] ? [continue] : $key}}]

  # Take the trial nets out again
  foreach name [dict keys $trial_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# Write one line for each cell
set file [open $out_dir/spare_reach.txt w]
puts $file "# $def_file, new wires on $eco_layers with every other net fixed"
set reachable 0
set whole 0
set blocked {}
foreach name [lsort -dictionary $cells] {
  set line [list $name $master($name)]
  set cell_whole 1
  foreach key [lsort -dictionary $pins($name)] {
    set pin [lindex [split $key /] 1]
    if {$result($key) eq "reachable"} {
      incr reachable
      lappend line $pin=reachable
    } else {
      set cell_whole 0
      lappend blocked "$key ($result($key))"
      lappend line $pin=unreachable([string map {" " _} $result($key)])
    }
  }
  incr whole $cell_whole
  puts $file [join $line " "]
}
close $file

# Report the counts
foreach entry $blocked {
  puts "reach: unreachable $entry"
}
puts [format "reach: %d cells, %d pins tried, %d reachable, %d cells with every pin reachable (%.1f%%)" \
  [llength $cells] [expr {[llength $trial_pins] + $held_pins}] $reachable $whole [expr {100.0 * $whole / [llength $cells]}]]
puts "reach: report in $out_dir/spare_reach.txt"
if {[llength $blocked]} {
  error "reach: [llength $blocked] spare pins cannot be reached on $eco_layers"
}
