# Open pins of spare cells

# Hold the layer above each open spare pin free while the base is routed
# Nothing connects to these pins, so the router would otherwise run wires
# straight over them and leave a later patch no way in.
proc hold_spare_pins {} {
  global spare_pin_keepout
  set block [ord::get_db_block]
  lassign $spare_pin_keepout layer_name margin
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set margin [dbu $margin]
  set held {}
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set shape [odb::Rect]
          $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $shape
          lappend held [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $margin}] \
            [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
      }
    }
  }
  puts "route: $layer_name held free over [llength $held] shapes of open spare pins"
  return $held
}

proc release_spare_pins {held} {
  foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
  }
}

# Release the held pins and mend what they left, such as a wire too short beside one
# Returns the router's violations after the mend.
proc mend_released {held violations drc_report} {
  release_spare_pins $held
  if {$violations > 0} {
    detailed_route -output_drc $drc_report -verbose 1
    set violations [detailed_route_num_drvs]
  }
  return $violations
}

# The same after the antenna check, which is then made again
proc release_and_mend {held violations antennas drc_report antenna_report} {
  set mended [mend_released $held $violations $drc_report]
  if {$violations > 0} {
    set antennas [check_antennas -report_file $antenna_report]
  }
  return [list $mended $antennas]
}
