# Load one hand-off set for the chip

source [file join [file dirname [file normalize [info script]]] config.tcl]
source [file join [file dirname [file normalize [info script]]] annotation.tcl]

set corner $::env(LOAD_CORNER)
set mode $::env(LOAD_MODE)
set kind $::env(LOAD_KIND)
set view_dir $::env(LOAD_VIEWS)
switch $corner {
  slow {
    set libraries [list $slow_cell_lib $macro_slow_lib]
  }
  fast {
    set libraries [list $fast_cell_lib $macro_fast_lib]
  }
  default {
    error "load: corner $corner is neither slow nor fast"
  }
}

# Read the routed netlist with its parasitics and the mode's constraints
if {$kind eq "flat"} {
  foreach library $libraries {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_verilog $view_dir/$design.v
  link_design $design
  read_sdc $view_dir/$mode.sdc
  read_spef -min $view_dir/${design}_${corner}_nofill.spef
  read_spef -max $view_dir/${design}_$corner.spef
  lassign [unannotated_drivers] missing partial
  puts "load: [expr {[llength $missing] + [llength $partial]}] drivers of nets without full parasitics\
    [lrange [concat $missing $partial] 0 4]"
}

# Read the timing model as the only cell of a wrapper
if {$kind eq "model"} {
  set name ${design}_$corner
  if {$mode ne [lindex $sdc_files 0]} {
    set name ${design}_${mode}_$corner
  }
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  read_liberty -max $view_dir/$name.lib
  read_liberty -min $view_dir/${name}_nofill.lib
  set file [open $::env(LOAD_WRAPPER) w]
  puts $file "module ${design}_top ();"
  puts $file "  $design u_block ();"
  puts $file "endmodule"
  close $file
  read_verilog $::env(LOAD_WRAPPER)
  link_design ${design}_top
  set pins [llength [get_lib_pins $name/$design/*]]
  set early_pins [llength [get_lib_pins ${name}_nofill/$design/*]]
  if {$pins == 0 || $early_pins != $pins} {
    error "load: the models $name and ${name}_nofill have $pins and $early_pins pins"
  }
  puts "load: model $mode $corner corner, $pins pins in $name"
  exit
}

# Report the worst slack, which needs every file to have loaded
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "load: flat %s %s corner, worst setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
