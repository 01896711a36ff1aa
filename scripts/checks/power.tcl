# Power of one bench run at the typical corner

set check power
source [file join [file dirname [file normalize [info script]]] common.tcl]

set run [need_env CHECK_RUN]
set vcd [need_file [need_env CHECK_VCD] VCD]
set result [need_env CHECK_RESULT]
set typical_cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typical_macro_lib $platform_dir/lib/${macro_master}_typ_1p20V_25C.lib
set faults 0

# Read the typical views, the layout and the functional constraints
read_liberty [need_file $typical_cell_lib Liberty]
read_liberty [need_file $typical_macro_lib Liberty]
set block [read_layout [need_env CHECK_LAYOUT]]
set clock_tree_built 1
read_sdc [lindex $sdc_files 1]

# Read the parasitics, or estimate them from placement where none are given
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [need_file $::env(CHECK_SPEF) SPEF]
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "power: $run at typical (1.20 V, 25 C), parasitics $parasitics"

# Take the activity of every pin from the run
read_vcd -scope sterna_csc_tb/dut $vcd
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no activity annotation read back"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power: %s: activity of %d pins from the run, %d without (%.1f%%)" $run $annotated $unannotated $share]
if {$share < 95.0} {
  puts "power: FAIL $run: the run gives the activity of only [format %.1f $share]% of the pins"
  incr faults
}

# Split the power into groups, and the macros from the standard cells
# design_power lists internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells [expr {$total - $macro - $pad}]
set leakage [lindex $groups 2]
puts [format "power: %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock network %.3f), macros %.3f mW, leakage %.3f mW" \
  $run [expr {1e3 * $cells}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
  [expr {1e3 * $macro}] [expr {1e3 * $leakage}]]

set output [open $result w]
puts $output "run $run"
puts $output "cells_mw [expr {1e3 * $cells}]"
puts $output "macros_mw [expr {1e3 * $macro}]"
puts $output "clock_mw [expr {1e3 * $clock}]"
puts $output "annotated_pct $share"
close $output

finish $faults
