# Power grid

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/2_scan_swap.odb

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails are fed from the TopMetal1 straps through a via stack at each crossing,
# and the TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the macro grids
# Metal5 straps run across the Metal4 supply pins of each macro and up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that both nets are whole
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
