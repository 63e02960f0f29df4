set sdc_dir [file dirname [info script]]
set scan_period 10000.0

# capture: test_mode is static high and the select is parked at full; scan_en is no longer held but
# driven by the tester against clk_scan, so that every scan flop's SE pin and every register gate's
# test enable is a timed endpoint and the functional paths run under the tester clock
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports clk_sel]

# test_mode shuts both functional legs of the mux, so their pll clocks are held low and the legs'
# own flops, which are no scan flops, take no part in this mode
set_case_analysis 0 [get_ports {clk_full clk_red}]

# tester clock, which reaches every register through the mux and the divider bypass, so that the
# clk_core and clk_ctl trees both carry it
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
create_generated_clock -name clk_ctl_out -source [get_ports clk_scan] -divide_by 1 [get_ports clk_ctl_out]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks {clk_scan clk_ctl_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_scan clk_ctl_out}]

# the resets stay asynchronous in capture and are bounded as in shift, with their paths to the
# handshake outputs allowed one clk_full period beyond the output budget
set async_bound 976.5625
set async_inputs [get_ports {clk_rst_n core_rst_n ctl_rst_n}]
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
set_max_delay -ignore_clock_latency [expr {0.55 * $scan_period + $async_bound}] -from $async_inputs \
  -to [get_ports {in_ready cw_valid ncp_valid s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_false_path -hold -from $async_inputs

source [file join $sdc_dir cwb_environment.sdc]

# scan ports, scan_en among them, and the functional ports with the budget that they have in shift
set timed_inputs [get_ports -filter "direction == input" {scan_* in_* cw_* ncp_* s_axi_*}]
set timed_outputs [get_ports -filter "direction == output" {scan_* in_* cw_* ncp_* s_axi_*}]
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max [expr {0.55 * $scan_period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.55 * $scan_period}] $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# The tester sets scan_en a whole cycle before it strobes scan_out, as a load-unload procedure does, so
# the path from scan_en through the scan_out gates has two cycles for setup and keeps its hold check
# at the launch edge. The capture simulation asserts that scan_out is never compared in a cycle in
# which scan_en changed.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
