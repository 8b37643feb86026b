# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbouring blocks
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set beam_ports [get_ports {beam_valid beam_data[*]}]
set reference_ports [get_ports {ref_valid ref_data[*]}]
set output_ports [get_ports out_ready]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$scan_budget eq ""} {
  # beams
  set_input_delay {*}$core -max 4.9 $beam_ports
  set_input_delay {*}$core -min 0.0 $beam_ports
  set_output_delay {*}$core -max 4.9 [get_ports beam_ready]
  set_output_delay {*}$core -min 0.0 [get_ports beam_ready]

  # reference
  set_input_delay {*}$core -max 4.3 $reference_ports
  set_input_delay {*}$core -min 0.0 $reference_ports
  set_output_delay {*}$core -max 4.3 [get_ports ref_ready]
  set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

  # output
  set_input_delay {*}$core -max 4.9 $output_ports
  set_input_delay {*}$core -min 0.0 $output_ports
  set_output_delay {*}$core -max 4.9 [get_ports {out_valid out_data[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

  # apb
  set_input_delay {*}$apb -max 10.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max 10.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  # Scan data is static in this mode, but the scan flops keep their data checks. The scan
  # ports take the share of the period that their budget takes of the test clock (16 of 40 ns).
  set scan_share [expr {0.4 * $clk_period}]
  set scan_ports [get_ports {scan_in[*]}]
  set_input_delay {*}$core -max $scan_share $scan_ports
  set_input_delay {*}$core -min 0.0 $scan_ports
  set_input_delay {*}$apb -max $scan_share -add_delay $scan_ports
  set_input_delay {*}$apb -min 0.0 -add_delay $scan_ports
  set_output_delay {*}$core -max $scan_share $test_outputs
  set_output_delay {*}$core -min 0.0 $test_outputs
} else {
  # core ports at the test clock
  set core_inputs [get_ports {beam_valid beam_data[*] ref_valid ref_data[*] out_ready}]
  set core_outputs [get_ports {beam_ready ref_ready out_valid out_data[*]}]
  set_input_delay {*}$core -max $scan_budget $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_output_delay {*}$core -max $scan_budget $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs

  # apb ports at the test clock
  set_input_delay {*}$apb -max $scan_budget $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max $scan_budget $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  # scan ports serve chains of both domains
  set_input_delay {*}$core -max $scan_budget $test_inputs
  set_input_delay {*}$core -min 0.0 $test_inputs
  set_input_delay {*}$apb -max $scan_budget -add_delay $test_inputs
  set_input_delay {*}$apb -min 0.0 -add_delay $test_inputs
  set_output_delay {*}$core -max $scan_budget $test_outputs
  set_output_delay {*}$core -min 0.0 $test_outputs
  set_output_delay {*}$apb -max $scan_budget -add_delay $test_outputs
  set_output_delay {*}$apb -min 0.0 -add_delay $test_outputs
}

# In functional mode the two clocks are asynchronous, and every crossing goes through a
# synchronizer or the snapshot handshake. In shift and capture the tester never pulses clk and
# pclk in the same cycle, so a path between them is launched and captured by different pulses.
# Either way a path between the clocks is only bounded to one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In functional mode the resets assert asynchronously and are released through reset
# synchronizers. In shift and capture test_mode takes every flop's reset straight from its
# port, and the tester holds rst_n and presetn static through shift and around every capture
# pulse. Either way the resets are bounded to one core period and carry no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
