# Parasitic annotation of a loaded netlist

# List the driver pins whose nets the parasitics leave out, and the partly annotated ones
# The open output of a spare cell drives no net and counts as neither.
proc unannotated_drivers {} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found [0-9]+ unannotated drivers.*Found [0-9]+ partially unannotated drivers} $report]} {
    error "annotation: cannot read the annotation report: [string trim $report]"
  }
  set missing {}
  set partial {}
  set list missing
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      set list partial
      continue
    }
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend $list $name
  }
  return [list $missing $partial]
}
