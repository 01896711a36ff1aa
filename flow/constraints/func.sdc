# Functional mode

# Set periods
# A speed grade sets functional_period before it reads this file.
if {![info exists functional_period]} {
  set functional_period 7.5
}
set clk_period $functional_period
set pclk_period 20.0
set tester_clock 0

# Hold scan shift off, because the shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Hold scan mode off, so that the reset synchronizers and macros are in use.
set_case_analysis 0 [get_ports scan_mode]

# Read the constraints of every mode
source [file join [file dirname [info script]] common.sdc]

# Scan chains
# The chains still end on live flop pins in this mode, so they get the budget
# of the other test ports at the south edge instead of being cut.
set pclk_scan_inputs [get_ports {scan_in[0]}]
set pclk_scan_outputs [get_ports {scan_out[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pclk_outside -max $test_port_budget $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max $test_port_budget $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs
set_input_delay {*}$clk_outside -max $test_port_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $test_port_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
