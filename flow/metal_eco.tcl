# Metal-only ECO

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] .. tools layout_options.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set_thread_count $threads

set patch $::env(ECO_PATCH)
set base_def $::env(ECO_BASE_DEF)
set out $::env(ECO_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $base_def
set block [ord::get_db_block]
set changed [dict create]
set removed [dict create]
set added [dict create]
set used [dict create]

# Leave out the spares whose pins an earlier try could not reach
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
  set file [open $::env(ECO_EXCLUDE)]
  set excluded [split [string trim [read $file]] \n]
  close $file
  puts "eco: [llength $excluded] spares left out, since the router found no way into a pin"
}

# Find base objects by their full names
proc eco_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on [$inst getName]/$pin"
  }
  return [[$iterm getNet] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the instance that drives a net
proc eco_driver {name} {
  global block
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no driver of $name"
}

# Move a pin to another net, and mark both nets for routing
proc eco_connect {inst pin net_name} {
  global block changed removed added
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $net] {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    dict lappend removed [$old getName] $iterm
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  dict lappend added $net_name $iterm
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# Take the free spare nearest the given cells among the choices
# Each choice is a spare kind and its input pins' nets, and @high and @low
# stand for tie nets of the spare's own cluster. The gate drives a new net.
proc eco_gate {name near choices} {
  global block used changed
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $near {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x0 [expr {$sum_x / [llength $near]}]
  set y0 [expr {$sum_y / [llength $near]}]
  set best ""
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} $inst_name -> cluster kind]} {
      continue
    }
    if {[dict exists $used $inst_name] || ![dict exists $choices $kind] || $inst_name in $::excluded} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_kind $kind
      set best_cluster $cluster
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of [dict keys $choices] for $name"
  }
  dict set used [$best getName] $name
  set net [odb::dbNet_create $block $name]
  set output [$best findITerm Y]
  if {$output eq "NULL"} {
    set output [$best findITerm X]
  }
  eco_connect $best [[$output getMTerm] getName] $name
  # Connect the constants last, each to the cluster's tie net with the fewest pins
  set pins [dict get $choices $best_kind]
  foreach pass {signals constants} {
    dict for {pin source} $pins {
      if {($pass eq "constants") != ($source in {@high @low})} {
        continue
      }
      if {$source in {@high @low}} {
        set kind [expr {$source eq "@high" ? "high" : "low"}]
        set source ""
        foreach net [lsort -dictionary [lmap net [$block getNets] {
          expr {[string match ${best_cluster}_${kind}_* [$net getName]] ? [$net getName] : [continue]}
        }]] {
          set count [llength [[$block findNet $net] getITerms]]
          if {$source eq "" || $count < $fewest} {
            set source $net
            set fewest $count
          }
        }
        if {$source eq "" || $fewest > $::spare_tie_fanout} {
          error "eco: no tie net of $best_cluster has room for $name"
        }
      }
      eco_connect $best $pin $source
    }
  }
  puts [format "eco: %s on %s, %.1f um from its cells" $name [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]
  return $name
}

source $patch
set cells [llength [$block getInsts]]

# Take input pins off held nets without routing them again
# A held net that only lost input pins keeps its wires, less the Via1 on each
# such pin and what then leads nowhere on the ECO's layers. The rest stays
# frozen with the other nets, and the splice trims the base's copy alike.
set eco_top [[[ord::get_db] getTech] findLayer [lindex [split $eco_layers -] 1]]
set cut [dict create]
foreach name [lsort [dict keys $changed]] {
  if {![eco_held $name] || [dict exists $added $name] || ![dict exists $removed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set pins [dict get $removed $name]
  if {[lsearch -exact -not [lmap iterm $pins {$iterm isInputSignal}] 1] >= 0} {
    continue
  }
  set stub [pin_stub $net $pins [$eco_top getRoutingLevel]]
  if {![llength $stub]} {
    error "eco: no via found on the pins taken off $name"
  }
  dict set cut $name $stub
  dict unset changed $name
  puts "eco: [join [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] {, }]\
    taken off $name, [llength $stub] of its shapes cut"
}
puts "eco: [dict size $used] spares used, [dict size $changed] nets to route"

# Refuse to route again a net with wires above the ECO's layers
# Routing it again would change a held layer, so a patch must leave such nets
# as they are and make its change elsewhere (eco_held tells them apart).
set held {}
foreach name [lsort [dict keys $changed]] {
  if {[eco_held $name]} {
    lappend held $name
  }
}
if {[llength $held]} {
  error "eco: the patch changes nets with wires above [$eco_top getName]: $held"
}

# Freeze every other net
# Each becomes a special net with its wires as fixed shapes, so the router can
# neither move nor route it again.
set frozen 0
set frozen_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[dict exists $cut [$net getName]]} {
    lappend frozen_wires [freeze_wire $net [lmap shape [dict get $cut [$net getName]] {lindex $shape 0}]]
  } else {
    lappend frozen_wires [freeze_wire $net]
  }
  incr frozen
}
puts "eco: $frozen nets frozen as fixed shapes"

# Route the changed nets on the lower layers alone
# The router may cure an antenna only with metal, since no cell may be added.
set_routing_layers -signal $eco_layers
global_route -verbose
# A spare pin that the base's wires shut in is written out for the next try.
log_begin $out.detail.log
set failed [catch {detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer [$eco_top getName] -bridge_antennas -no_timing -output_drc $out.drc.rpt -verbose 1} message]
log_end
if {$failed} {
  set file [open $out.detail.log]
  set text [read $file]
  close $file
  if {[regexp {No access point for (spare_c[0-9]+_[a-z0-9]+_[0-9]+)/} $text -> blocked]} {
    set file [open $out.blocked w]
    puts $file $blocked
    close $file
    puts "eco: no way into a pin of $blocked"
  }
  error $message
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $out.antennas.txt]
puts "eco: $violations routing violations, $antennas antenna violations"
if {[llength [$block getInsts]] != $cells} {
  error "eco: the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# List the new wires for the fill, by layer
set file [open $out.shapes w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object layers place box
    foreach layer $layers {
      puts $file "$name [$layer getName] $box"
    }
  }
}
close $file

# Write the changed nets with their wires
# The frozen shapes go first, since DEF cannot hold some of them as special wires.
foreach swire $frozen_wires {
  odb::dbSWire_destroy $swire
}
set file [open $out.nets w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $out.cut w]
dict for {name stub} $cut {
  foreach iterm [dict get $removed $name] {
    puts $file [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach shape $stub {
    puts $file [list shape $name {*}[lrange $shape 1 end]]
  }
}
close $file
write_def $out.def
if {$violations || $antennas} {
  error "eco: the changed nets are not routed clean"
}
