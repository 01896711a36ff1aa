# Startup count bit 2 on a gated spare flop

# Find the bit and the two bits below it
# The count stops at 4, so bit 2 takes q2 ^ (q1 & q0) in every state, with no
# enable and no clock gate in front of the flop.
set old [eco_instance {u_apb_regs.startup_q\[2\]$_DFFE_PP0P_}]
set bit0 [eco_net_of [eco_instance {u_apb_regs.startup_q\[0\]$_DFFE_PP0P_}] Q]
set bit1 [eco_net_of [eco_instance {u_apb_regs.startup_q\[1\]$_DFFE_PP0P_}] Q]
set old_q [eco_net_of $old Q]

# Take the reset from the old flop's reset net, or from the buffers before it
# The cells' Liberty limits every output to eight loads, which sign-off
# holds, so a full net passes the pin on to the net that feeds its buffer.
set reset_fanout_limit 8
set reset [eco_net_of $old RESET_B]
while {[llength [lmap iterm [[$block findNet $reset] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
       >= $reset_fanout_limit} {
  set buffer [eco_driver $reset]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    error "eco: the reset net $reset is full and driven by [[$buffer getMaster] getName], not a buffer"
  }
  puts "eco: $reset has $reset_fanout_limit loads, so the reset comes from [eco_net_of $buffer A]"
  set reset [eco_net_of $buffer A]
}

# Walk back from a clock pin through buffers and clock gates to its port
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [[eco_driver [$net getName]] findITerm CLK]
    if {$driver eq "NULL"} {
      set driver [[eco_driver [$net getName]] findITerm A]
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm $driver
  }
}
set clock [clock_port [$old findITerm CLK]]
puts "eco: [$old getName] on $clock, reset on $reset"

# Take the nearest spare flop on the same clock
lassign [center $old] x0 y0
set flop ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_sdfrbp_0$} [$inst getName] -> cluster]} {
    continue
  }
  set gate [$block findInst ${cluster}_slgcp_0]
  if {$gate eq "NULL" || [$inst getName] in $::excluded || [$gate getName] in $::excluded} {
    continue
  }
  if {[clock_port [$inst findITerm CLK]] ne $clock} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  if {$flop eq "" || $distance < $best_distance} {
    set flop $inst
    set flop_gate $gate
    set flop_cluster $cluster
    set best_distance $distance
  }
}
if {$flop eq ""} {
  error "eco: no free gated spare flop on $clock"
}
dict set used [$flop getName] startup_q2
dict set used [$flop_gate getName] startup_q2
puts [format "eco: startup_q2 on %s, %.1f um from %s" [$flop getName] \
  [ord::dbu_to_microns [expr {round($best_distance)}]] [$old getName]]

# Take the bit from Q_N through a spare inverter
# The flop's Q stays on its scan chain, whose net runs above the ECO's
# layers at most clusters.
odb::dbNet_create $block startup_q2_n
eco_connect $flop Q_N startup_q2_n
eco_gate startup_q2 [list $flop] [list inv [list A startup_q2_n]]

# Rebuild the next state on spare gates
eco_gate startup_carry_n [list $old $flop] [list nand2 [list A $bit1 B $bit0]]
eco_gate startup_q2_next [list $flop] [list xnor2 [list A startup_q2 B startup_carry_n]]
eco_connect $flop D startup_q2_next
eco_connect $flop RESET_B $reset

# Move every functional load of the old flop to the new bit
# The old flop keeps its scan data load, so its chain stays whole, and goes
# on counting from the new bit as an unloaded copy.
set loads {}
foreach iterm [[$block findNet $old_q] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] startup_q2
}
puts "eco: [llength $loads] loads of $old_q moved to startup_q2"

# Record the move for the equivalence check, which pairs registers by name
set file [open $out.moved w]
puts $file [list [$old getName] [$flop getName]]
close $file

# Clock the spare flop in both modes
# GATE moves from scan_en to the cluster's tie-high net, now free of the
# flop's reset, so sign-off's timer clocks the flop in function mode. Where
# the scan_en net runs above the ECO's layers, the stage cuts the pin off it
# and leaves the rest of its wires.
eco_connect $flop_gate GATE ${flop_cluster}_high_0
