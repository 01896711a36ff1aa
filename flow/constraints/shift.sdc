# Scan shift mode

# Set periods
# The tester drives clk and pclk from one scan clock, in shift and in
# capture, so the two are timed as one clock with the same edges.
set clk_period 40.0
set pclk_period 40.0
set tester_clock 1
# The functional period bounds the crossings and resets (common.sdc). A speed
# grade sets it before it reads this file.
if {![info exists functional_period]} {
  set functional_period 7.5
}

# Hold scan mode on, which bypasses the reset synchronizers and disables the
# macros. scan_en stays free, so that shift and capture are both timed here.
set_case_analysis 1 [get_ports scan_mode]

# Read the constraints of every mode
source [file join [file dirname [info script]] common.sdc]

# Scan chains
# The tester drives and strobes them within 10 ns of each 40 ns shift cycle.
set tester_budget 10.0
set pclk_scan_inputs [get_ports {scan_in[0]}]
set pclk_scan_outputs [get_ports {scan_out[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pclk_outside -max $tester_budget $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max $tester_budget $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs
set_input_delay {*}$clk_outside -max $tester_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $tester_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# Scan enable
# It reaches the flops and clock gates of both clocks.
set_input_delay {*}$clk_outside -max $tester_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max $tester_budget -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
