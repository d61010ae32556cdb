# CLOCKS
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5  [get_clocks aclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# TEST CONTROLS
# Scan enable and test mode are tester straps, held at one value for each mode.
if {$test_state ne "free"} {
  set_case_analysis $test_state [get_ports scan_en]
  set_case_analysis $test_state [get_ports scan_mode]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival aclk]

# Frame-store DMA streams
set dma_inputs  [get_ports {cur_valid cur_data[*] ref_valid ref_data[*] wb_ready}]
set dma_outputs [get_ports {cur_ready ref_ready wb_valid wb_data[*]}]
set_input_delay  {*}$core_edge -max $dma_delay $dma_inputs
set_input_delay  {*}$core_edge -min 0.0        $dma_inputs
set_output_delay {*}$core_edge -max $dma_delay $dma_outputs
set_output_delay {*}$core_edge -min 0.0        $dma_outputs

# Display pipeline
set_input_delay  {*}$core_edge -max $rgb_delay [get_ports rgb_ready]
set_input_delay  {*}$core_edge -min 0.0        [get_ports rgb_ready]
set_output_delay {*}$core_edge -max $rgb_delay [get_ports {rgb_valid rgb_data[*]}]
set_output_delay {*}$core_edge -min 0.0        [get_ports {rgb_valid rgb_data[*]}]

# AXI4-Lite
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
                            axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0        $axi_inputs
set_output_delay {*}$axi_edge -max $axi_delay $axi_outputs
set_output_delay {*}$axi_edge -min 0.0        $axi_outputs

# Scan chains, chain 7 on aclk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {0.25 * $clk_period}]  $core_chains
set_input_delay  {*}$core_edge -min 0.0                          $core_chains
set_output_delay {*}$core_edge -max [expr {0.25 * $clk_period}]  $core_outs
set_output_delay {*}$core_edge -min 0.0                          $core_outs
set_input_delay  {*}$axi_edge  -max [expr {0.25 * $aclk_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min 0.0                          [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge  -max [expr {0.25 * $aclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min 0.0                          [get_ports {scan_out[7]}]

# Test controls, timed only where the flow leaves them free
if {$test_state eq "free"} {
  set_input_delay {*}$core_edge -max [expr {0.25 * $clk_period}] [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_edge -min 0.0                         [get_ports {scan_en scan_mode}]

  # The tester moves scan enable and test mode once per 40 ns shift cycle,
  # so their trees get four core cycles here, as in the shift mode.
  set_multicycle_path 4 -setup -from [get_ports {scan_en scan_mode}]
  set_multicycle_path 3 -hold  -from [get_ports {scan_en scan_mode}]
}

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through rana_sync, so
# they carry no clock. Bound their spread to one functional core period
# instead, in every mode.
set core_bound $::env(CLK_PERIOD)
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# CLOCK DOMAIN CROSSINGS
# Only the commit and status handshakes, the core-alive and AXI-alive bits
# and the held settings word cross between clk and aclk. The handshake bits end in rana_sync
# stages and the settings word is stable while sampled, so each crossing is
# bounded to one core period and its hold check is left to that scheme.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
