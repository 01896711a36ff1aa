# Scan chains stitched by location

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place
set block [ord::get_db_block]
set core [$block getCoreArea]

# Make the spare cells, so that the spare flops join the chains
source [file join [file dirname [info script]] spares.tcl]

foreach {plain scan} $scan_pairs {
  set is_scan($scan) 1
}

proc is_scan_flop {inst} {
  global is_scan
  return [info exists is_scan([[$inst getMaster] getName])]
}

# Buffers and inverters that repair may have put on a path
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]}]
}

proc repeater_output {inst} {
  set out [$inst findITerm X]
  if {$out eq "NULL"} {
    set out [$inst findITerm Y]
  }
  return $out
}

# Follow a net forward through repeaters to the flops whose data pin it reaches
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "D"} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      set out [repeater_output $inst]
      if {[$out getNet] ne "NULL"} {
        lappend loads {*}[data_loads [$out getNet]]
      }
    }
  }
  return $loads
}

# Follow a data pin back through repeaters to its source
proc data_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# Walk back from a pin through repeaters to an input port
proc port_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Sort the flops by clock and find those that take data from another clock
# A synchronizer's first stage takes its data from another clock, or a constant under a port's
# reset, and feeds one flop of its own clock. That flop always follows it in its chain, so its
# output gains no load. No chain ends on a flop that takes data from another clock.
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  set clock_of($inst) $root
  lappend flops $inst
}
set first_stages 0
set other_crossings 0
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL"} {
    continue
  }
  if {[is_scan_flop $source]} {
    set crossing [expr {$clock_of($source) ne $clock_of($inst)}]
  } else {
    set crossing [expr {[string match {sg13g2_tie*} [[$source getMaster] getName]] \
      && [port_source [$inst findITerm RESET_B]] ne ""}]
  }
  if {!$crossing} {
    continue
  }
  set is_crossing($inst) 1
  set loads [data_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1 || $clock_of([lindex $loads 0]) ne $clock_of($inst)} {
    incr other_crossings
    continue
  }
  set follower($inst) [lindex $loads 0]
  set is_follower([lindex $loads 0]) 1
  incr first_stages
}
puts "scan: [llength $flops] flops, $first_stages synchronizer first stages,\
  $other_crossings other flops with data from another clock"

# Order each clock's flops along stripes of the core, west to east and back
# With scan_channel_loops set, the flops of a macro channel form one loop
# that enters at the mouth, runs inward along the lower half and back along
# the upper half, so that a chain crosses the mouth twice, not once for
# every stripe and cut that meets the channel.
proc serpentine {units} {
  global scan_stripe_height core scan_channel_loops channels
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    lassign [$inst getLocation] x y
    set channel ""
    if {[info exists scan_channel_loops]} {
      set channel [channel_of $channels $x $y]
    }
    if {$channel eq ""} {
      set stripe [expr {int(($y - [$core yMin]) / [dbu $scan_stripe_height])}]
      set key [expr {$stripe % 2 ? -$x : $x}]
      set step 0
    } else {
      lassign $channel name x0 y0 x1 y1 mouth
      set stripe [expr {int((($y0 + $y1) / 2 - [$core yMin]) / [dbu $scan_stripe_height])}]
      set key [expr {$stripe % 2 ? -$mouth : $mouth}]
      set step [expr {abs($x - $mouth)}]
      if {2 * $y > $y0 + $y1} {
        set step [expr {2 * ($x1 - $x0) - $step}]
      }
    }
    lappend keyed [list $stripe $key $step $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}
if {[info exists scan_channel_loops]} {
  set channels [channel_boxes $channel_margin]
}

set clocks [lsort -unique $scan_clock_of_chain]
foreach clock $clocks {
  set units($clock) {}
}
set spare_pattern spare_c*_[regsub -all {^sg13g2_|_[0-9]+$} $spare_flop {}]_*
foreach inst $flops {
  if {[info exists is_follower($inst)]} {
    continue
  }
  if {[info exists scan_spares_last] && [string match $spare_pattern [$inst getName]]} {
    lappend spare_flop_units($clock_of($inst)) [list $inst]
    continue
  }
  set unit [list $inst]
  while {[info exists follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
  }
  if {![info exists units($clock_of($inst))]} {
    error "scan: [$inst getName] is clocked by $clock_of($inst), which no chain takes"
  }
  lappend units($clock_of($inst)) $unit
}

# Cut each clock's order into its chains of about equal length
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_flops($chain) {}
}
foreach clock $clocks {
  set chains_of_clock {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $scan_clock_of_chain $chain] eq $clock} {
      lappend chains_of_clock $chain
    }
  }
  set ordered [serpentine $units($clock)]
  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set share [expr {double($total) / [llength $chains_of_clock]}]
  set done 0
  set index 0
  foreach unit $ordered {
    set chain [lindex $chains_of_clock [expr {min($index, [llength $chains_of_clock] - 1)}]]
    lappend chain_flops($chain) {*}$unit
    incr done [llength $unit]
    if {$done >= ($index + 1) * $share} {
      incr index
    }
  }

  # End the clock's chains with its spare flops, in runs along the same stripes
  if {![info exists spare_flop_units($clock)]} {
    continue
  }
  set ordered [serpentine $spare_flop_units($clock)]
  set share [expr {double([llength $ordered]) / [llength $chains_of_clock]}]
  for {set index 0} {$index < [llength $chains_of_clock]} {incr index} {
    set first [expr {int(round($index * $share))}]
    set last [expr {int(round(($index + 1) * $share)) - 1}]
    foreach unit [lrange $ordered $first $last] {
      lappend chain_flops([lindex $chains_of_clock $index]) {*}$unit
    }
  }
}

# Stitch each chain from its scan input to its scan output
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set gate_master [[ord::get_db] findMaster $scan_out_gate]
set scan_mode_net [port_net $scan_mode_port]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members $chain_flops($chain)
  if {[llength $members] == 0} {
    error "scan: chain $chain is empty"
  }
  # Move the last flop that takes no data from another clock, and follows no first stage, to the end
  set last [llength $members]
  while {$last > 0 && ([info exists is_crossing([lindex $members [expr {$last - 1}]])] \
      || [info exists is_follower([lindex $members [expr {$last - 1}]])])} {
    incr last -1
  }
  if {$last == 0} {
    error "scan: chain $chain holds only flops with data from another clock"
  }
  if {$last < [llength $members]} {
    set moved [lindex $members [expr {$last - 1}]]
    set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $moved]]
  }

  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # Replace the tie cell on the scan output by a gate from the last flop
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $out_net
  set pin_box [$out_bterm getBBox]
  $gate setLocation [expr {[$pin_box xMin] - [$gate_master getWidth] / 2}] [$core yMin]
  $gate setPlacementStatus PLACED

  set last [lindex $members end]
  puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain $clock_of($last) \
    [llength $members] [[lindex $members 0] getName] [$last getName]]
}

save_stage 5_scan_stitch
