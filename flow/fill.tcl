# Metal fill into the routed database

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/11_decap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add each rectangle of the generator's metal fill
set rects_file $build_dir/11_fill.rects
set file [open $rects_file]
set counts [dict create]
set lines 0
while {[gets $file line] >= 0} {
  incr lines
  if {[llength $line] != 5} {
    error "fill: $rects_file line $lines cannot be read: $line"
  }
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fill: no layer $layer_name in the technology"
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  dict incr counts $layer_name
}
close $file

# Check the count against the file
set added [llength [$block getFills]]
if {$added != $lines || $lines == 0} {
  error "fill: $added fill shapes in the database for $lines lines of $rects_file"
}
dict for {layer_name count} $counts {
  puts "fill: $layer_name $count shapes"
}
save_stage 11_fill
