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

# Extract at nominal RC
extract_parasitics -ext_model_file $rcx_rules
write_spef $name.spef

# Write each corner's copy with its capacitance scaled
# The date is cleared, so that an unchanged layout gives unchanged files.
set file [open $name.spef]
set text [read $file]
close $file
file delete $name.spef
regsub {\*DATE "[^"]*"} $text {*DATE ""} text
dict for {corner scale} $rc_capacitance_scale {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "extract: no capacitance unit of 1 PF in the extracted parasitics"
  }
  set file [open ${name}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: $corner corner at [expr {round($scale * 100)}]% of nominal capacitance in ${name}_$corner.spef"
}
