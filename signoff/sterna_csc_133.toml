# STERNA-CSC sign-off settings of the 133 MHz grade: the base layout and its ECOs

# Modes, functional first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Timing bars of the project's own
# Crossings and reset ports are bounded to one functional clk period.
[timing]
max_delay_ns = 7.5
