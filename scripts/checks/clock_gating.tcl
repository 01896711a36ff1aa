# Share of flops behind clock gates

set check gating
source [file join [file dirname [file normalize [info script]]] common.tcl]

set least_share 90.0
set block [read_layout [need_env CHECK_LAYOUT]]
set faults 0

# Trace each flop's clock pin back to its port, counting the clock gates passed
regsub -all {^sg13g2_|_[0-9]+$} $spare_flop {} spare_kind
set spare_clocks [dict create]
set spare_gated 0
set flops 0
set gated 0
set gates 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    incr gates
    continue
  }
  if {![is_sequential $inst]} {
    continue
  }

  # Count the spare flops apart, because the bar is set for the design's flops
  set spare [expr {[string match "spare_c\[0-9\]\[0-9\]_${spare_kind}_*" [$inst getName]] && \
    [master_of $inst] eq $spare_flop}]
  if {!$spare} {
    incr flops
  }
  lassign [clock_source [$inst findITerm CLK]] port passed
  if {$port eq ""} {
    puts "gating: FAIL [$inst getName] has no clock port behind its clock pin"
    incr faults
    continue
  }
  if {$spare} {
    dict incr spare_clocks $port
    if {$passed > 0} {
      incr spare_gated
    }
    continue
  }
  if {$passed > 0} {
    incr gated
    continue
  }

  # Sort the free-running flops by unit
  set unit [lindex [split [$inst getName] .] 0]
  if {![info exists free($unit)]} {
    set free($unit) 0
  }
  incr free($unit)
}
if {$flops == 0} {
  error "no flop found"
}

foreach unit [lsort [array names free]] {
  puts "gating: $free($unit) free-running flops in $unit"
}
set spares 0
dict for {clock count} $spare_clocks {
  puts "gating: $count spare flops ($spare_flop) on $clock left out of the design's share"
  incr spares $count
}
if {$spares > 0} {
  puts "gating: $spare_gated of $spares spare flops behind clock gates"
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gating: %d of %d design flops behind %d clock gates, %.1f%% (at least %.0f%%)" $gated $flops $gates $share $least_share]
if {$spares > 0} {
  puts [format "gating: %.1f%% of all %d flops with the spare flops" [expr {100.0 * ($gated + $spare_gated) / ($flops + $spares)}] \
    [expr {$flops + $spares}]]
}
if {$share < $least_share} {
  puts "gating: FAIL only [format %.1f $share]% of the design flops are behind clock gates"
  incr faults
}
finish $faults
