# Flow settings of the 150 MHz grade, read after config.tcl
# The grade keeps the outline, pins, pin order and macro columns of the
# 133 MHz grade. What it changes, and why, is in the timing plan of the flow
# guide (150 MHz grade).

