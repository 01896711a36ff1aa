# Netlist of a layout for simulation

set check netlist
source [file join [file dirname [file normalize [info script]]] common.tcl]

set block [read_layout [need_env CHECK_LAYOUT]]
set netlist [need_env CHECK_NETLIST]

# Leave out the filler and decap cells, which have no function
write_verilog -remove_cells [concat $filler_cells $decap_cells] $netlist
puts "netlist: wrote $netlist"

finish 0
