# Flow settings of the 150 MHz grade, read after config.tcl
# The grade keeps the outline, pins, pin order and macro columns of the
# 133 MHz grade. What it changes, and why, is in the timing plan of the flow
# guide (150 MHz grade).

# Shared with the compact derivative: spare cells and their clock gates,
# scan chains' tails, Metal2 holds over open spare pins and constraint
# reading. The grade sets nothing beyond them here; its constraints and
# period come from the make file's grade table.
source $flow_dir/config_spares.tcl
