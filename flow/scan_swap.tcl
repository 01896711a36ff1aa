# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port $scan_enable_port has no net"
}

# Replace each flop by its scan twin under the same name
# The masters differ in pin count, so the twin is made anew and takes over every connection.
# The scan input stays open until the chains are stitched after global placement.
array set scan_twin $scan_pairs
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_df*} $master] || [string match {sg13g2_dl*} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops"

save_stage 2_scan_swap
