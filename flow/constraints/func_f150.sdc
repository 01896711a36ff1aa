# Functional mode of the 150 MHz speed grade
# The same constraints as the 133 MHz grade, with clk at 6.666 ns.
set functional_period 6.666
source [file join [file dirname [info script]] func.sdc]

# Give the paths from mbist_en to the ready outputs two cycles
# The interface lets mbist_en change only while the block is idle, and the
# ports refuse traffic combinationally while it is high (STERNA-CSC interface,
# SRAM test access). With 3.0 ns in and 3.4 ns out of 6.666 ns, a path from
# the south edge to the north edge has 0.04 ns after uncertainty, which no
# buffer meets. A rise of mbist_en changes the ready outputs in the cycle
# after, and the test bench's assertion module tb/mbist_idle.sv shows that no
# beat or request is offered at the first edge that samples mbist_en high, so
# a late ready there is never taken. A fall changes nothing at the next edge,
# where the registered copy of mbist_en and the ready registers hold both
# outputs low.
set_multicycle_path -setup 2 -from [get_ports mbist_en] -to [get_ports {patch_ready req_ready}]
# The hold check stays at the launching edge.
set_multicycle_path -hold 1 -from [get_ports mbist_en] -to [get_ports {patch_ready req_ready}]
