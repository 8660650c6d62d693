# noc_top scan shift mode

# Clocks at the shift rate
create_clock -name clk_noc -period 50.0 [get_ports clk_noc]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# The chains shift and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every pin gets 40% of the shift period on either side.
source /opt/signoff/sdc.tcl
set noc [at_mean_arrival clk_noc]
set cfg [at_mean_arrival clk_cfg]

# Scan ports
set noc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set noc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay -max 20.0 {*}$noc $noc_scan_inputs
set_input_delay -min 0.0 {*}$noc $noc_scan_inputs
set_output_delay -max 20.0 {*}$noc $noc_scan_outputs
set_output_delay -min 0.0 {*}$noc $noc_scan_outputs
set_input_delay -max 20.0 {*}$cfg [get_ports {scan_in[4]}]
set_input_delay -min 0.0 {*}$cfg [get_ports {scan_in[4]}]
set_output_delay -max 20.0 {*}$cfg [get_ports {scan_out[4]}]
set_output_delay -min 0.0 {*}$cfg [get_ports {scan_out[4]}]

# Network and configuration ports
set noc_inputs [get_ports -filter "direction == input" {core* link*}]
set noc_outputs [get_ports -filter "direction == output" {core* link*}]
set_input_delay -max 20.0 {*}$noc $noc_inputs
set_input_delay -min 0.0 {*}$noc $noc_inputs
set_output_delay -max 20.0 {*}$noc $noc_outputs
set_output_delay -min 0.0 {*}$noc $noc_outputs
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay -max 20.0 {*}$cfg $cfg_inputs
set_input_delay -min 0.0 {*}$cfg $cfg_inputs
set_output_delay -max 20.0 {*}$cfg $cfg_outputs
set_output_delay -min 0.0 {*}$cfg $cfg_outputs

# Resets
# In test mode the reset pins drive the logic directly, and they are held
# high while the chains shift, so only the wire is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_noc_n rst_cfg_n}]
# The reset pins do not toggle while the chains shift.
set_false_path -hold -from [get_ports {rst_noc_n rst_cfg_n}]

# Crossings between the chains' clocks
# No chain mixes the two clocks, so the only paths between them are the
# configuration synchronizers and their held data, which carry no shift data.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_noc]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_cfg]
# The two clocks run from separate testers' pins without a phase relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_cfg]
