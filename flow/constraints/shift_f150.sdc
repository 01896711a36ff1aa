# Scan shift mode of the 150 MHz speed grade
# The same shift clocks as the 133 MHz grade. Only the bound of the
# crossings and resets follows the functional clk period.
set functional_period 6.666
source [file join [file dirname [info script]] shift.sdc]
