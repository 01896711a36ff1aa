# Nets through the channel mouths

source [file join [file dirname [info script]] common.tcl]

foreach name {MOUTH_STAGE MOUTH_OUT} {
  if {![info exists ::env($name)]} {
    error "mouth: $name is not set"
  }
}
read_db $build_dir/$::env(MOUTH_STAGE).odb
set block [ord::get_db_block]

# Write each net whose global route crosses a mouth on a channel layer, with its pins
set out [open $::env(MOUTH_OUT) w]
set count 0
foreach mouth [channel_mouths] {
  lassign $mouth name x bottom top
  foreach net [$block getNets] {
    set layers {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$layer in $channel_layers && [microns [$box xMin]] < $x && $x < [microns [$box xMax]]
          && $bottom < $middle && $middle < $top} {
        lappend layers $layer
      }
    }
    if {![llength $layers]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] pin_x pin_y
      lappend pins [join [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$iterm isOutputSignal] [microns $pin_x] [microns $pin_y]] |]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [join [list PORT [$bterm getName] port 0 0 0] |]
    }
    puts $out [join [list $name [$net getName] [lsort -unique $layers] [join $pins " "]] \t]
    incr count
  }
}
close $out
puts "mouth: $count nets through [llength [channel_mouths]] mouths written to $::env(MOUTH_OUT)"
