# Flow settings of the low-power revision, read after config.tcl
# The revision keeps the compact derivative's outline, pins, macros, spares
# and settings, so it reads that derivative's file first. Its power plan is
# in the specification (Power plan), and its runs in the flow guide
# (Low-power revision).
source $flow_dir/config_compact.tcl

