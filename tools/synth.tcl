# Synthesis of sterna_csc

source flow/config.tcl
set out_dir $synth_dir
set rtl_files $::env(RTL_FILES)
set main_sdc [lindex $sdc_files 1]
set_thread_count $threads

# Read libraries, slow corner, macro last
read_liberty $slow_cell_lib
read_liberty $macro_slow_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
set_dont_use $dont_use
set_tie_cells -per_port -high $tie_high -low $tie_low

# Keep every register of the RTL with its own polarity
# Equivalence and the signoff register check pair flops by name, and scan needs them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design and constraints
set include_options {}
if {[file isdirectory rtl]} {
  set include_options {-include rtl}
}
read_rtl -top $design {*}$include_options {*}$rtl_files
# The constraints count port delays with the sign-off command's helper
read_sdc -read_dir /opt/signoff $main_sdc

# Synthesize
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$design.v
puts "synthesis: netlist written to $out_dir/$design.v"
