# Scan chains of the layout

set check scan-chains
source [file join [file dirname [file normalize [info script]]] common.tcl]

set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set block [read_layout [need_env CHECK_LAYOUT]]
set faults 0

proc fault {text} {
  global faults
  puts "scan-chains: FAIL $text"
  incr faults
}

# Find the gate that passes a chain to its scan output in scan mode
# One input of it comes from the scan_mode port, through repeaters.
proc comes_from_scan_mode {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [repeater_kind [$driver getInst]] == 0} {
      return 0
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc is_scan_output_gate {inst} {
  if {![string match {sg13g2_and2_*} [master_of $inst]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [comes_from_scan_mode $net]} {
      return 1
    }
  }
  return 0
}

# Follow a net forward through repeaters to scan data pins and scan outputs
# Each item found is {flop INSTANCE PARITY} or {port NAME PARITY}, where parity 1
# means an odd number of inverters on the way.
proc scan_loads {net parity} {
  global scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $parity]
      continue
    }
    set kind [repeater_kind $inst]
    if {$kind == 0 && [is_scan_output_gate $inst]} {
      set kind 1
    }
    if {$kind == 0} {
      continue
    }
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      set next_parity [expr {$kind < 0 ? 1 - $parity : $parity}]
      lappend found {*}[scan_loads [$out getNet] $next_parity]
    }
  }
  return $found
}

# Follow a net forward through repeaters to the flops whose data pin it reaches
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_sequential $inst]} {
      lappend loads $inst
    } elseif {[repeater_kind $inst] != 0} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend loads {*}[data_loads [$out getNet]]
      }
    }
  }
  return $loads
}

# Sort every flop by clock, and find the synchronizer first stages
# A first stage is found two ways: by the register name in the synchronizer
# wrappers, and by structure. It then takes its data straight from a flop on the
# other clock and feeds one flop of its own, or, in a reset synchronizer, takes
# a tie cell's constant and has its reset straight from a port.
# A spare flop that is a plain flop is kept out of the chains, so that a
# metal-only change can use it without stitching a chain again.
regsub -all {^sg13g2_|_[0-9]+$} $spare_flop {} spare_kind
set flops {}
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port gated
  if {$port eq ""} {
    fault "[$inst getName] has no clock port behind its clock pin"
  }
  set clock_of($inst) $port
  if {[string match "spare_c\[0-9\]\[0-9\]_${spare_kind}_*" [$inst getName]] && [master_of $inst] eq $spare_flop} {
    lappend spare_flops $inst
    if {![is_scan_flop $inst]} {
      continue
    }
  }
  lappend flops $inst
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } else {
    fault "[$inst getName] ([master_of $inst]) is no scan flop"
  }
}
puts "scan-chains: [llength $flops] flops to chain, $scan_flops of them scan flops"

set first_stage_names {*u_sync_*.first* *u_reset_sync_*.first*}
set by_name 0
set by_structure 0
set other_crossings 0
foreach inst $flops {
  set named 0
  foreach pattern $first_stage_names {
    if {[string match $pattern [$inst getName]]} {
      set named 1
      incr by_name
      break
    }
  }
  set found 0
  set source [data_source [$inst findITerm D]]
  if {$source ne "NULL" && [info exists clock_of($source)] && $clock_of($source) ne $clock_of($inst)} {
    set loads [data_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1 && $clock_of([lindex $loads 0]) eq $clock_of($inst)} {
      set found 1
    } else {
      incr other_crossings
    }
  } elseif {$source ne "NULL" && [string match {sg13g2_tie*} [master_of $source]]} {
    set reset [$inst findITerm RESET_B]
    set found [expr {$reset ne "NULL" && [port_source $reset] ne ""}]
  }
  incr by_structure $found
  if {$named != $found} {
    puts "scan-chains: note: [$inst getName] is a first stage [expr {$named ? "by name only" : "by structure only"}]"
  }
  if {$named || $found} {
    set first_stage($inst) 1
  }
}
puts "scan-chains: synchronizer first stages: $by_name by name, $by_structure by structure;\
  $other_crossings other flops take data straight from another clock"
if {$by_name == 0 || $by_structure == 0} {
  fault "no synchronizer first stage found, so the chain ends cannot be judged"
}

# Trace each chain from its scan input
set chain_file [open $out_dir/chains.txt w]
set args_file [open $out_dir/chains.args w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_name "$scan_in_port\[$chain\]"
  set out_name "$scan_out_port\[$chain\]"
  set bterm [$block findBTerm $in_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "chain $chain: no net on $in_name"
    continue
  }
  set members {}
  set clocks {}
  set parity 0
  set loads [scan_loads [$bterm getNet] 0]
  set end ""
  while {1} {
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}]
      }
      set from [expr {[llength $members] ? [[lindex $members end] getName] : $in_name}]
      fault "chain $chain: $from reaches [llength $loads] scan loads ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] kind item parity
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[info exists chain_of($item)]} {
      fault "chain $chain: [$item getName] is reached a second time (already in chain $chain_of($item))"
      break
    }
    set chain_of($item) $chain
    lappend members $item
    if {$clock_of($item) ni $clocks} {
      lappend clocks $clock_of($item)
    }
    set q [$item findITerm Q]
    if {[$q getNet] eq "NULL"} {
      fault "chain $chain: [$item getName] has no net on Q"
      break
    }
    set loads [scan_loads [$q getNet] $parity]
  }
  set length [llength $members]
  if {$end ne $out_name} {
    fault "chain $chain: ends at '$end', not at $out_name"
  }
  if {$length == 0} {
    fault "chain $chain: holds no flop"
    continue
  }

  # Judge the clock and the last flop
  set expected_clock [lindex $scan_clock_of_chain $chain]
  if {[llength $clocks] != 1} {
    fault "chain $chain: mixes the clocks [join $clocks {, }]"
  } elseif {$clocks ne $expected_clock} {
    fault "chain $chain: on $clocks, $expected_clock expected"
  }
  set last [lindex $members end]
  if {[info exists first_stage($last)]} {
    fault "chain $chain: ends on the synchronizer first stage [$last getName]"
  }
  puts [format "scan-chains: chain %d on %s, %d flops, %s inversion, from %s to %s" $chain [join $clocks /] \
    $length [expr {$parity ? "odd" : "no"}] [[lindex $members 0] getName] [$last getName]]

  puts $chain_file "chain $chain clock [join $clocks /] length $length inverted $parity"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts $args_file "+chain${chain}_length=$length"
  puts $args_file "+chain${chain}_inverted=$parity"
}
close $args_file

# Every scan flop lies in exactly one chain
set outside 0
foreach inst $flops {
  if {[is_scan_flop $inst] && ![info exists chain_of($inst)]} {
    incr outside
    if {$outside <= 10} {
      fault "[$inst getName] lies in no chain"
    }
  }
}
if {$outside > 10} {
  fault "[expr {$outside - 10}] more flops lie in no chain"
}
puts "scan-chains: [array size chain_of] flops in chains, $outside outside, chains written to $out_dir/chains.txt"

# Name the spare flops by clock and chain
set spare_clocks [dict create]
set spare_chained 0
puts $chain_file "spare flops [llength $spare_flops]"
foreach inst $spare_flops {
  set chain [expr {[info exists chain_of($inst)] ? $chain_of($inst) : "none"}]
  puts $chain_file "  [$inst getName] clock $clock_of($inst) chain $chain"
  dict incr spare_clocks [expr {$clock_of($inst) eq "" ? "no clock" : $clock_of($inst)}]
  incr spare_chained [info exists chain_of($inst)]
}
close $chain_file
set counts {}
dict for {clock count} $spare_clocks {
  lappend counts "$count on $clock"
}
puts "scan-chains: [llength $spare_flops] spare flops ($spare_flop)[join [linsert $counts 0 {}] {, }],\
  $spare_chained of them in chains"

finish $faults
