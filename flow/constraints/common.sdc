# Constraints shared by every mode

# Create clocks with the mode's periods
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Set clock uncertainty
set_clock_uncertainty -setup 0.225 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive every input, clocks included, from a port buffer
# A timing view is written with timing_view set to 1, because the buffer's
# slow-corner delay would otherwise be folded into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Load every output like a neighbour's port buffer behind a short wire
set_load 0.010 [all_outputs]

# Limit the load on the macro read data
# The kit's own macro Liberty gives A_DOUT a max_capacitance of 0.064 pF. The
# copy in OpenROAD-flow-scripts' IHP platform, which the flow and sign-off
# read, gives 6.4e-14 pF, which no wire meets. The kit's 0.064 pF is held
# here, and the capture registers sit at the pins. The 256x64 macro of the
# SECDED derivative has the same limits, so both masters are matched.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_256x*_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $macro_cells -filter "direction == output"]

# Count port delays from the clocks' mean arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Patch stream
set patch_budget 3.0
set patch_inputs [get_ports {patch_valid patch_last patch_data[*]}]
set_input_delay {*}$clk_outside -max $patch_budget $patch_inputs
set_input_delay {*}$clk_outside -min 0.0 $patch_inputs
set_output_delay {*}$clk_outside -max $patch_budget [get_ports patch_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports patch_ready]

# Pixel requests and results
set request_budget 3.4
set request_inputs [get_ports {req_valid req_x[*] req_y[*]}]
set request_outputs [get_ports {req_ready res_*}]
set_input_delay {*}$clk_outside -max $request_budget $request_inputs
set_input_delay {*}$clk_outside -min 0.0 $request_inputs
set_output_delay {*}$clk_outside -max $request_budget $request_outputs
set_output_delay {*}$clk_outside -min 0.0 $request_outputs

# APB
set apb_budget 10.0
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# SRAM test port
# The chip's memory test controller abuts the south edge as closely as the DMA
# abuts the north edge, so the test ports get the same budget.
set test_port_budget 3.0
set mbist_inputs [get_ports {mbist_en mbist_sel[*] mbist_men mbist_wen mbist_ren mbist_addr[*] mbist_din[*]}]
set_input_delay {*}$clk_outside -max $test_port_budget $mbist_inputs
set_input_delay {*}$clk_outside -min 0.0 $mbist_inputs
set_output_delay {*}$clk_outside -max $test_port_budget [get_ports {mbist_dout[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {mbist_dout[*]}]

# Bound crossings and asynchronous resets to one functional clk period
set asynchronous_bound $functional_period

# Bound the crossings where the clocks are asynchronous
# In the shift mode both clock ports carry the one tester clock, so paths
# between clk and pclk keep their ordinary setup and hold checks there.
if {!$tester_clock} {

  # Bound paths from clk to pclk. They end only on synchronizer first stages
  # (acknowledge, configured bit, core-in-reset indication, Gray event
  # counts), and the bound keeps the bits of a Gray count within one clk
  # period of each other.
  set_max_delay $asynchronous_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

  # Drop hold checks from clk to pclk, because the clocks are asynchronous.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

  # Bound paths from pclk to clk. They end on the apply request synchronizer
  # and on the active registers, which copy the shadow registers only while
  # the synchronized request shows them static.
  set_max_delay $asynchronous_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

  # Drop hold checks from pclk to clk, because the clocks are asynchronous.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Bound the reset ports instead of timing them to a clock. Each is asserted
# asynchronously and released through a two-flop synchronizer. In scan mode it
# reaches every reset pin, and the tester changes it only with the clocks
# stopped.
set_max_delay $asynchronous_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Drop hold and removal checks from the reset ports, which are asynchronous.
set_false_path -hold -from [get_ports {rst_n presetn}]
