# noc_top functional mode

# clk_noc
create_clock -name clk_noc -period 7.407 [get_ports clk_noc]
set_clock_uncertainty -setup 0.22 [get_clocks clk_noc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_noc]

# clk_cfg
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Mode
# Scan shift and the clock gates' test override are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.006 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set noc [at_mean_arrival clk_noc]
set cfg [at_mean_arrival clk_cfg]

# Core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay -max 2.96 {*}$noc $core_inputs
set_input_delay -min 0.0 {*}$noc $core_inputs
set_output_delay -max 2.96 {*}$noc $core_outputs
set_output_delay -min 0.0 {*}$noc $core_outputs

# Link ports
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay -max 3.7 {*}$noc $link_inputs
set_input_delay -min 0.0 {*}$noc $link_inputs
set_output_delay -max 3.7 {*}$noc $link_outputs
set_output_delay -min 0.0 {*}$noc $link_outputs

# Configuration port, 45% of the clk_cfg period
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay -max 18.0 {*}$cfg $cfg_inputs
set_input_delay -min 0.0 {*}$cfg $cfg_inputs
set_output_delay -max 18.0 {*}$cfg $cfg_outputs
set_output_delay -min 0.0 {*}$cfg $cfg_outputs

# Scan ports
# Chains 0 to 3 shift on clk_noc and chain 4 on clk_cfg. In this mode a scan
# output only shows the last flop of its chain, which nothing outside samples:
# the tester reads the chains in shift mode, whose constraints give it 25 ns.
# The outputs therefore keep only 0.74 ns outside, the allowance for a port
# buffer and its wire that the router's constraints use, and stay timed to
# the pin within the period. The inputs keep half the period, as the other
# ports do.
set noc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set noc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay -max 3.7 {*}$noc $noc_scan_inputs
set_input_delay -min 0.0 {*}$noc $noc_scan_inputs
set_output_delay -max 0.74 {*}$noc $noc_scan_outputs
set_output_delay -min 0.0 {*}$noc $noc_scan_outputs
set_input_delay -max 18.0 {*}$cfg [get_ports {scan_in[4]}]
set_input_delay -min 0.0 {*}$cfg [get_ports {scan_in[4]}]
set_output_delay -max 0.74 {*}$cfg [get_ports {scan_out[4]}]
set_output_delay -min 0.0 {*}$cfg [get_ports {scan_out[4]}]

# Resets
# Both resets are asserted asynchronously and released through the
# synchronizers of their own domain, so only the wire to the synchronizers is
# bounded, to one period of the fast clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_noc_n rst_cfg_n}]
# Assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_noc_n rst_cfg_n}]

# Configuration crossings
# Requests and acknowledges cross in two-flop synchronizers, and the address,
# write data and read data are held stable from before the request or
# acknowledge is launched until after it is seen. One clk_noc period bounds
# every crossing path, so the held data settles well before the two
# synchronizer stages pass the request on.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_noc]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_cfg]
# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_cfg]
