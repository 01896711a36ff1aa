# SRAM paths of the final layout, one corner a session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] final_session.tcl]

set corner $::env(SRAM_CORNER)
set mode [lindex $sdc_files 0]
set reports $build_dir/reports
file mkdir $reports

# Read the final layout at the corner, with the fill bounded from both sides
read_final_layout $mode $corner 1

# Take the worst slack of a search at once, since the next search frees its paths
proc worst {args} {
  set path_end [lindex [find_timing_paths {*}$args] 0]
  if {$path_end eq ""} {
    return "none"
  }
  return [format %.3f [get_property $path_end slack]]
}

proc clock_arrival {pin} {
  return [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
}

# Report each macro's read path, the select stage after it, and its inputs
# The capture registers at a macro's read data pins are read_data[*] of its wrapper.
set file [open $reports/12_finish_sram_$corner.txt w]
puts $file "# macro, A_CLK arrival, read slack, capture clock arrival, select stage slack, input setup, read hold, input hold (ns)"
set names [lmap inst [get_cells -hierarchical -filter "ref_name == $macro_master"] {get_full_name $inst}]
foreach name [lsort $names] {
  set inst [get_cells $name]
  set wrapper [lindex [split $name .] 0]
  set capture "none"
  set path_end [lindex [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max] 0]
  if {$path_end ne ""} {
    set read [format %.3f [get_property $path_end slack]]
    regsub {/[^/]+$} [get_full_name [get_property $path_end endpoint]] {} register
    set capture [clock_arrival $register/CLK]
  } else {
    set read "none"
  }
  set registers [get_cells -quiet $wrapper.read_data*]
  set select [expr {[llength $registers] ? [worst -from $registers -path_delay max] : "none"}]
  set line [format "%s %s %s %s %s %s %s %s" $name [clock_arrival $name/A_CLK] $read $capture $select \
    [worst -to $inst -path_delay max] [worst -from [get_pins $name/A_CLK] -path_delay min] [worst -to $inst -path_delay min]]
  puts $file $line
  puts "sram: $corner $line"
}
close $file
