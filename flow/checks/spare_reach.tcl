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
set high_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_tie(lo|hi)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] $cluster
      if {$kind eq "hi"} {
        dict lappend high_nets $cluster [$iterm getNet]
      }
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

# Find the spare clock gates and the stub of each GATE
# A patch that uses a spare flop moves its gate's GATE from a leaf of
# scan_en to the cluster's tie-high net. The ECO keeps the wires of a held
# net but for the stub that served that pin alone (pin_stub), and routes any
# other net again, so each gate's stub is found here on the base's wires.
set gates {}
if {[info exists spare_clock_gate]} {
  lassign $spare_clock_gate gate_master gate_tied gate_scan
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [[$inst getMaster] getName] eq $gate_master} {
      lappend gates [$inst getName]
    }
  }
  set gates [lsort -dictionary $gates]
  if {![llength $gates]} {
    error "reach: no spare clock gate ($gate_master) in $def_file"
  }
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set stubs [dict create]
set cut_shapes [dict create]
set net_shapes [dict create]
foreach gate $gates {
  regexp {^(spare_c[0-9]+)_} $gate -> cluster
  set gate_cluster($gate) $cluster
  set key $gate/$gate_scan
  set iterm [iterm_of $key]
  set net [$iterm getNet]
  set gate_net($gate) ""
  if {[info exists cluster_of($key)]} {
    continue
  }
  set name [$net getName]
  set gate_net($gate) $name
  if {[$net getWire] eq "NULL"} {
    error "reach: $key is on $name, which has no wires"
  }
  if {![dict exists $high_nets $cluster]} {
    set gate_result($gate) "no tie-high net in $cluster"
    continue
  }
  if {![dict exists $net_shapes $name]} {
    dict set net_shapes $name [wire_shapes [$net getWire]]
  }
  if {![eco_held $name]} {
    set gate_cut($gate) 0
    continue
  }
  if {[llength [$net getBTerms]]} {
    set gate_result($gate) "$name has a port and wires above $top_layer, so the ECO would route it again"
    continue
  }
  set stub [pin_stub $net [list $iterm] $top_level]
  if {![llength $stub]} {
    set gate_result($gate) "no Via1 of $name on the pin to cut"
    continue
  }
  set indices [lmap shape $stub {lindex $shape 0}]
  dict set stubs $gate [lmap index $indices {lindex [dict get $net_shapes $name] $index}]
  dict lappend cut_shapes $name {*}$indices
  set gate_cut($gate) [llength $stub]
}
if {[llength $gates]} {
  puts "reach: [llength $gates] spare clock gates, [dict size $stubs] with GATE on a held net,\
    [llength [lmap gate $gates {expr {[info exists gate_cut($gate)] && !$gate_cut($gate) ? $gate : [continue]}}]] on a net routed again"
}

# Take the tie-high nets off their pins
# The ECO routes a tie net again whenever it moves one of its pins, so its
# wire gives way here too. A patch ties GATE to the cluster's tie-high net
# with the fewest pins, and the gates' trial nets start from its pins.
dict for {cluster nets} $high_nets {
  set fewest [lindex $nets 0]
  foreach net $nets {
    if {[llength [$net getITerms]] < [llength [$fewest getITerms]]} {
      set fewest $net
    }
  }
  set high_pins($cluster) [lmap iterm [$fewest getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  foreach net $nets {
    dict unset tie_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# Freeze every other net
# Each becomes a special net with its wires as fixed shapes, as in the ECO, so
# the router can neither move nor route it again. A net of the base without
# wires would be routed with the trial nets, so such a layout is refused.
# Each GATE stub is frozen as a special wire of its own, so that it can be
# taken away alone.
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
  if {[dict exists $cut_shapes [$net getName]]} {
    freeze_wire $net [dict get $cut_shapes [$net getName]]
  } else {
    freeze_wire $net
  }
  incr frozen
}
dict for {gate shapes} $stubs {
  set stub_wire($gate) [fixed_shapes [$block findNet $gate_net($gate)] $shapes]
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

# Route the trial nets on the ECO's layers alone
# Antennas are left out, because most trial nets have no driver. Returns
# whether the router stopped, its message and its log.
proc route_trials {log_file drc_file} {
  global bottom_layer top_layer
  global_route
  file delete $drc_file
  log_begin $log_file
  set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -skip_antennas -no_timing -output_drc $drc_file -verbose 1} message]
  log_end
  set file [open $log_file]
  set text [read $file]
  close $file
  return [list $failed $message $text]
}

# Read the router's violations, each {type layer nets x0 y0 x1 y1} in database units
proc read_markers {drc_file} {
  global dbu
  if {![file exists $drc_file]} {
    error "reach: the router wrote no violation report in $drc_file"
  }
  set markers {}
  set file [open $drc_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $nets {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
  }
  close $file
  return $markers
}

set_routing_layers -signal $eco_layers

# Tie each GATE high in rounds
# A round takes at most one gate on each net, so that a net loses only the
# stub of one gate, as in a patch that uses that spare flop alone. The gate
# leaves its net, its stub goes, and a trial net joins GATE to the pins of
# the cluster's tie-high net, while the cluster's tie-low nets keep their
# wires. A net without wires above the ECO's layers is routed again without
# the gate, as the ECO would. The router stops on a pin that it cannot
# enter, which fails that gate, and the round starts again without it.
set pending_gates [lmap gate $gates {
  expr {$gate_net($gate) ne "" && ![info exists gate_result($gate)] ? $gate : [continue]}
}]
for {set round 1} {[llength $pending_gates]} {incr round} {
  if {$round > [llength $gates] + 10} {
    error "reach: [llength $pending_gates] clock gates still undecided after [expr {$round - 1}] rounds"
  }

  # Take one gate of each net off it
  set trial_nets [dict create]
  set taken [dict create]
  foreach gate $pending_gates {
    if {[dict exists $taken $gate_net($gate)]} {
      continue
    }
    dict set taken $gate_net($gate) $gate
    set net [$block findNet $gate_net($gate)]
    [iterm_of $gate/$gate_scan] disconnect
    if {$gate_cut($gate)} {
      odb::dbSWire_destroy $stub_wire($gate)
    } else {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
    set trial_of($gate) reach_[dict size $trial_nets]
    trial_net [concat $high_pins($gate_cluster($gate)) [list $gate/$gate_scan]]
  }
  set round_gates [dict values $taken]
  lassign [route_trials $out_dir/gates_detail.log $out_dir/gates_drc.rpt] failed message text

  # Fail the gates whose trial the router cannot enter
  if {$failed} {
    set blocked [lsort -unique [lmap {- key} [regexp -all -inline {No access point for (\S+) \(} $text] {set key}]]
    if {![llength $blocked]} {
      error "reach: the router stopped in gate round $round: $message"
    }
    foreach key $blocked {
      set owner ""
      foreach gate $round_gates {
        set net [$block findNet $gate_net($gate)]
        set keys [dict get $trial_nets $trial_of($gate)]
        if {!$gate_cut($gate)} {
          lappend keys {*}[lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
        }
        if {$key in $keys} {
          set owner $gate
        }
      }
      if {$owner eq ""} {
        error "reach: the router found no access point for $key, which no gate's trial holds"
      }
      set gate_result($owner) [expr {$key eq "$owner/$gate_scan" ? "no access point" : "no access point for $key"}]
    }
    puts "reach: gate round $round, [llength $round_gates] gates, [llength $blocked] pins without an access point"
  } else {

    # Judge each gate by its trial net and by its own net once cut or routed again
    set markers [read_markers $out_dir/gates_drc.rpt]
    set violations [detailed_route_num_drvs]
    set failures 0
    set placed 0
    foreach gate $round_gates {
      set own $gate_net($gate)
      set pin [[iterm_of $gate/$gate_scan] getBBox]
      set count 0
      set nearest ""
      foreach marker $markers {
        lassign $marker type layer nets x0 y0 x1 y1
        if {$trial_of($gate) ni $nets && $own ni $nets} {
          continue
        }
        incr count
        set gap_x [expr {max(0, max($x0, [$pin xMin]) - min($x1, [$pin xMax]))}]
        set gap_y [expr {max(0, max($y0, [$pin yMin]) - min($y1, [$pin yMax]))}]
        set distance [expr {hypot($gap_x, $gap_y) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $type $layer [expr {$own in $nets ? $own : "the trial net"}]]
        }
      }
      incr placed $count
      set reason ""
      if {$count} {
        lassign $nearest distance type layer where
        set reason [format "%d %s, the nearest %s on %s of %s, %.2f um from the pin" \
          $count [expr {$count == 1 ? "violation" : "violations"}] [string tolower $type] $layer $where $distance]
      } else {
        set wire [[$block findNet $trial_of($gate)] getWire]
        foreach key [dict get $trial_nets $trial_of($gate)] {
          if {$wire eq "NULL" || ![wire_reaches $wire $key]} {
            set reason "unrouted at $key"
          }
        }
        if {!$gate_cut($gate)} {
          set net [$block findNet $own]
          foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$net getWire] eq "NULL" || ![wire_reaches [$net getWire] $key]} {
              set reason "$own unrouted at $key once routed again"
            }
          }
        }
      }
      if {$reason ne ""} {
        incr failures
      }
      set gate_result($gate) [expr {$reason eq "" ? "reachable" : $reason}]
    }
    if {$violations && !$placed} {
      error "reach: $violations violations in gate round $round, none of them on a gate's trial"
    }
    puts "reach: gate round $round, [llength $round_gates] gates, $failures unrouted or with violations"
  }

  # Put the gates back on their nets
  foreach gate $round_gates {
    set trial [$block findNet $trial_of($gate)]
    if {[$trial getWire] ne "NULL"} {
      odb::dbWire_destroy [$trial getWire]
    }
    odb::dbNet_destroy $trial
    set net [$block findNet $gate_net($gate)]
    if {$gate_cut($gate)} {
      set stub_wire($gate) [fixed_shapes $net [dict get $stubs $gate]]
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      fixed_shapes $net [dict get $net_shapes $gate_net($gate)]
      $net setSpecial
    }
    [iterm_of $gate/$gate_scan] connect $net
  }
  set pending_gates [lmap gate $pending_gates {expr {[info exists gate_result($gate)] ? [continue] : $gate}}]
}

# Take the tie-low nets off their pins too, for the trials of the pins
dict for {name cluster} $tie_nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  odb::dbNet_destroy $net
}

# Route the trial nets in rounds
# Each pin first shares a net with another untried pin of its cluster, half the
# cluster's pins away. The router stops on a pin that it cannot enter, which is
# then unreachable, and the round starts again without it. A net that ends
# unrouted or with a violation puts its pins on trial again.
set pending $trial_pins
set suspects [dict create]
set partners [dict create]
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
  lassign [route_trials $out_dir/detail.log $out_dir/drc.rpt] failed message text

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
    foreach marker [read_markers $out_dir/drc.rpt] {
      foreach name [lindex $marker 2] {
        if {[dict exists $trial_nets $name]} {
          dict incr markers $name
        }
      }
    }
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

# Write one line for each clock gate
set gate_reachable 0
set gate_blocked {}
foreach gate $gates {
  if {$gate_net($gate) eq ""} {
    set gate_result($gate) $result($gate/$gate_scan)
    set how "on a tie net of its cluster"
  } elseif {![info exists gate_cut($gate)]} {
    set how "on $gate_net($gate)"
  } elseif {$gate_cut($gate)} {
    set how "off $gate_net($gate), $gate_cut($gate) shapes cut"
  } else {
    set how "off $gate_net($gate), which is routed again"
  }
  if {$gate_result($gate) eq "reachable"} {
    incr gate_reachable
  } else {
    lappend gate_blocked $gate
  }
  puts $file "$gate $gate_scan $how: $gate_result($gate)"
}
close $file

# Report the counts
# A released layout that must rebuild byte for byte may name the gates that it
# is known to shut in (REACH_GATES_LISTED). Those are reported and pass, and
# a listed gate that is reachable fails, since the list is then stale.
set listed_gates {}
if {[info exists ::env(REACH_GATES_LISTED)]} {
  set listed_gates $::env(REACH_GATES_LISTED)
}
set unlisted_gates [lmap gate $gate_blocked {expr {$gate in $listed_gates ? [continue] : $gate}}]
set stale_gates [lmap gate $listed_gates {expr {$gate in $gate_blocked ? [continue] : $gate}}]
foreach entry $blocked {
  puts "reach: unreachable $entry"
}
foreach gate $gate_blocked {
  puts "reach: unreachable $gate/$gate_scan tied high ($gate_result($gate))[expr {$gate in $listed_gates ? ", listed" : ""}]"
}
foreach gate $stale_gates {
  puts "reach: $gate is listed as unreachable but is not"
}
puts [format "reach: %d cells, %d pins tried, %d reachable, %d cells with every pin reachable (%.1f%%)" \
  [llength $cells] [expr {[llength $trial_pins] + $held_pins}] $reachable $whole [expr {100.0 * $whole / [llength $cells]}]]
if {[llength $gates]} {
  puts "reach: [llength $gates] clock gates tried with $gate_scan moved to the tie-high net, $gate_reachable reachable[expr {
    [llength $gate_blocked] ? ", unreachable [join $gate_blocked {, }]" : ""}]"
} else {
  puts "reach: no spare clock gates"
}
puts "reach: report in $out_dir/spare_reach.txt"
if {[llength $listed_gates]} {
  puts "reach: [llength $listed_gates] clock gates listed as unreachable, [expr {[llength $listed_gates] - [llength $stale_gates]}] of them found so"
}
if {[llength $blocked] || [llength $unlisted_gates] || [llength $stale_gates]} {
  error "reach: [llength $blocked] spare pins and [llength $unlisted_gates] clock gates beyond the list cannot be reached on $eco_layers,\
    [llength $stale_gates] listed gates can"
}
