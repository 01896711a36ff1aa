# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep wide nets out of the placer's own repair
# Timing-driven placement buffers the tie nets, the scan enable and the
# resets before the wrappers' cells settle, and its trees then cross the
# channels' mouths. These nets stay unbuffered until placement gives each
# tied pin its own tie cell and repair builds the trees. A net counts when it
# reaches more loads than two levels of the fanout limit of 8, and is driven
# by a tie cell or reaches nothing but scan enable or reset pins.
set wide_nets {}
if {[info exists channel_wide_loads]} {
  set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        dict set pins [[$iterm getMTerm] getName] 1
      }
    }
    set driver [driver_of $net]
    set tied [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties}]
    if {$loads >= $channel_wide_loads && ($tied || [dict keys $pins] in {SCE RESET_B})} {
      $net setDoNotTouch 1
      lappend wide_nets $net
    }
  }
  puts "global place: [llength $wide_nets] wide nets left unbuffered, [join [lmap net $wide_nets {$net getName}] {, }]"
}

# Hold the read data capture registers at their macro pins
# The trees stage puts them there in any case. Placed there first, the
# wrappers' other cells, and the ties, chains and trees built around them,
# stay in the channels with them instead of following them in from the
# centre column.
set captures {}
if {[info exists capture_registers_first]} {
  set captures [place_capture_registers]
  foreach inst $captures {
    $inst setPlacementStatus FIRM
  }
  puts "global place: [llength $captures] capture registers held at their macro pins"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach net $wide_nets {
  $net setDoNotTouch 0
}
foreach inst $captures {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage 4_global_place
