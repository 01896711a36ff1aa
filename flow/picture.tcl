# Picture of the placed layout

source [file join [file dirname [info script]] config.tcl]

set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

# Show cells, macros, pins and supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $image
puts "picture: $image"
