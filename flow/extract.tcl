# Parasitics of a routed stage

source [file join [file dirname [info script]] config.tcl]

set name $::env(EXTRACT_NAME)

# Read the routed layout
# The platform's RC script is left out, because it sets every cut to a few
# milliohms, where the technology LEF gives 2.2 to 22 ohms.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $name.def

# Turn the fill into grounded metal for the upper bound
# The extractor ignores fill objects. The same shapes as ground wires give
# each net at least the capacitance that the floating fill adds, so this copy
# bounds the filled layout from above and the plain one from below.
set suffix ""
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) eq "grounded"} {
  set block [ord::get_db_block]
  set fills [$block getFills]
  if {![llength $fills]} {
    error "extract: $name.def holds no fill"
  }
  set ground ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
      lappend ground $net
    }
  }
  if {[llength $ground] != 1} {
    error "extract: [llength $ground] ground nets, where one is expected"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  }
  set suffix _fill
  puts "extract: [llength $fills] fill shapes as grounded metal"
}

# Extract at nominal RC
extract_parasitics -ext_model_file $rcx_rules
write_spef $name$suffix.spef

# Write each corner's copy with its capacitance scaled
# The date is cleared, so that an unchanged layout gives unchanged files.
set file [open $name$suffix.spef]
set text [read $file]
close $file
file delete $name$suffix.spef
regsub {\*DATE "[^"]*"} $text {*DATE ""} text
dict for {corner scale} $rc_capacitance_scale {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "extract: no capacitance unit of 1 PF in the extracted parasitics"
  }
  set file [open ${name}_$corner$suffix.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: $corner corner at [expr {round($scale * 100)}]% of nominal capacitance in ${name}_$corner$suffix.spef"
}
