# Share of flops behind clock gates

set check gating
source [file join [file dirname [file normalize [info script]]] common.tcl]

set least_share 90.0
set block [read_layout [need_env CHECK_LAYOUT]]
set faults 0

# Trace each flop's clock pin back to its port, counting the clock gates passed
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
  incr flops
  lassign [clock_source [$inst findITerm CLK]] port passed
  if {$port eq ""} {
    puts "gating: FAIL [$inst getName] has no clock port behind its clock pin"
    incr faults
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
set share [expr {100.0 * $gated / $flops}]
puts [format "gating: %d of %d flops behind %d clock gates, %.1f%% (at least %.0f%%)" $gated $flops $gates $share $least_share]
if {$share < $least_share} {
  puts "gating: FAIL only [format %.1f $share]% of the flops are behind clock gates"
  incr faults
}
finish $faults
