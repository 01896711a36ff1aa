# Checks on a placed stage

source [file join [file dirname [info script]] common.tcl]

set stage 5_scan_stitch
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
load_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faults 0

proc fault {text} {
  global faults
  puts "check: FAIL $text"
  incr faults
}

# Find constraints that match nothing
set log [open $build_dir/constraints.log]
set unmatched 0
while {[gets $log line] >= 0} {
  if {[regexp {not found|does nothing|matches nothing|no .* match} $line]} {
    fault "constraint matches nothing: $line"
    incr unmatched
  }
}
close $log
puts "check: $unmatched constraints that match nothing"

# Find unconstrained endpoints in every mode
# Gated spare flops take no clock in function mode, so their own scan inputs
# are untimed there, and are timed in the shift mode.
foreach {mode file} $sdc_files {
  set_mode $mode
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  set spares 0
  foreach line [split $report \n] {
    set pin [string trim $line]
    if {$pin eq "" || ![string is space [string index $line 0]]} {
      continue
    }
    if {[info exists spare_clock_gate] && $mode ne "shift" && [string match spare_c*_sdfrbp_*/SCD $pin]} {
      incr spares
      continue
    }
    lappend endpoints $pin
  }
  if {[llength $endpoints] || ![regexp {unconstrained endpoints|^\s*$} $report]} {
    puts $report
    fault "unconstrained endpoints in mode $mode: [lrange $endpoints 0 4]"
  } else {
    puts "check: no unconstrained endpoint in mode $mode, but for $spares gated spare flops' scan inputs"
  }
}

# Check the macros are placed legally
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros [macro_instances]
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fault "macro $name is [$inst getOrient], only R0 and MX are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin is on its net and both nets are whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open
      if {$open <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins open"
}
# Cells reach the rails only once they are legalized
set grid_options {}
if {[string index $stage 0] < 6} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fault "supply net $net: $message"
  }
}
puts "check: supply pins and nets checked"

if {$faults > 0} {
  puts "check: $faults faults in $stage"
  exit 1
}
puts "check: $stage passed"
