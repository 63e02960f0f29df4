# clk_ctl and its forwarded copy
create_generated_clock -name clk_ctl -source [get_pins $divider_clock_pin] -master_clock clk_core -divide_by 2 [get_pins $ctl_buffer_pin]
create_generated_clock -name clk_ctl_out -source [get_pins $ctl_buffer_pin] -master_clock clk_ctl -divide_by 1 [get_ports clk_ctl_out]

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * 976.5625}] [get_clocks clk_full]
set_clock_uncertainty -setup [expr {0.03 * 1627.604}] [get_clocks clk_red]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $ctl_period}] [get_clocks {clk_ctl clk_ctl_out}]
set_clock_uncertainty -hold 8 [all_clocks]

# the two pll outputs are asynchronous, so every path between them (the mux synchronizers) keeps a
# bound of one clk_full period and loses its hold check
set async_bound 976.5625
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_full] -to [get_clocks clk_red]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_red] -to [get_clocks clk_full]
set_false_path -hold -from [get_clocks clk_full] -to [get_clocks clk_red]
set_false_path -hold -from [get_clocks clk_red] -to [get_clocks clk_full]

# the pll output that is not selected reaches the core only through the mux status flops, which
# change only while that clock is stopped
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks $idle_pll] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks $idle_pll] -to [get_clocks clk_core]

# clk_sel and the resets are asynchronous and enter through synchronizers, so they are bounded and
# carry no hold check
set async_inputs [get_ports {clk_sel clk_rst_n core_rst_n ctl_rst_n}]
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
set_false_path -hold -from $async_inputs

source [file join $sdc_dir cwb_environment.sdc]

# port budgets, in shares of the period from the mean clock arrival
proc port_budget {clock period share inputs outputs} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {$share * $period}] $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {$share * $period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# the resets also clear the handshake outputs without a clock, and that path gets half a core
# period beyond the output budget of its port
proc reset_to_outputs {inputs period share core_period outputs} {
  set_max_delay -ignore_clock_latency [expr {$share * $period + 0.5 * $core_period}] -from $inputs -to $outputs
}

# ingress
port_budget clk_core $core_period 0.45 [get_ports -filter "direction == input" in_*] [get_ports -filter "direction == output" in_*]
reset_to_outputs $async_inputs $core_period 0.45 $core_period [get_ports in_ready]

# egress
port_budget clk_core $core_period 0.50 [get_ports -filter "direction == input" cw_*] [get_ports -filter "direction == output" cw_*]
reset_to_outputs $async_inputs $core_period 0.50 $core_period [get_ports cw_valid]

# ncp records
port_budget clk_core $core_period 0.40 [get_ports -filter "direction == input" ncp_*] [get_ports -filter "direction == output" ncp_*]
reset_to_outputs $async_inputs $core_period 0.40 $core_period [get_ports ncp_valid]

# scan ports, held by scan_en in this mode
port_budget clk_core $core_period 0.55 [get_ports -filter "direction == input" scan_*] [get_ports -filter "direction == output" scan_*]

# control port
port_budget clk_ctl $ctl_period 0.55 [get_ports -filter "direction == input" s_axi_*] [get_ports -filter "direction == output" s_axi_*]
reset_to_outputs $async_inputs $ctl_period 0.55 $core_period [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
