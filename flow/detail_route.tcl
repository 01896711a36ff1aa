# Detailed route

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 8_global_route
set reports $build_dir/reports
file mkdir $reports

# Route and check the rules
set held {}
if {[info exists spare_pin_keepout]} {
  source [file join [file dirname [info script]] spare_pins.tcl]
  set held [hold_spare_pins]
}
set start [clock seconds]
detailed_route -output_drc $reports/9_detail_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route took [expr {[clock seconds] - $start}] s, $violations violations"

# Release the held spare pins before antennas are checked, where the layout asks
# The router bridges antennas itself only at the end of a route that closes,
# and the holds can leave a Metal2 wire too short beside a held pin, so the
# repair below then takes every net near the antenna limit instead.
if {[llength $held] && [info exists spare_pins_mend_first] && $spare_pins_mend_first} {
  set violations [mend_released $held $violations $reports/9_detail_route_drc.rpt]
  set held {}
  puts "route: with the spare pins released $violations violations"
}

# Check antennas, and repair them where the routes break the rule
set antennas [check_antennas -report_file $reports/9_detail_route_antennas.txt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/9_detail_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/9_detail_route_antennas.txt]
  puts "route: after antenna repair $violations violations, $antennas antenna violations"
}
if {[llength $held]} {
  lassign [release_and_mend $held $violations $antennas $reports/9_detail_route_drc.rpt \
    $reports/9_detail_route_antennas.txt] violations antennas
  puts "route: with the spare pins released $violations violations, $antennas antenna violations"
}
if {$violations > 0 || $antennas > 0} {
  error "route: $violations violations and $antennas antenna violations left"
}

save_stage 9_detail_route
