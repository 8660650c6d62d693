# noc_router scan shift mode

# clk_noc at the shift rate
create_clock -name clk_noc -period 50.0 [get_ports clk_noc]
set_clock_uncertainty -setup 0.22 [get_clocks clk_noc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_noc]

# Mode
# The chains shift and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads, as at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.006 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# The top's chain segments and lockup latches face the scan pins, and every
# other pin has a register at both ends, so each side gets half the period.
source /opt/signoff/sdc.tcl
set noc [at_mean_arrival clk_noc]

# Scan ports
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay -max 25.0 {*}$noc $scan_inputs
set_input_delay -min 0.0 {*}$noc $scan_inputs
set_output_delay -max 25.0 {*}$noc $scan_outputs
set_output_delay -min 0.0 {*}$noc $scan_outputs

# Functional ports
set data_inputs [get_ports {core0_* core1_* link_* meshx_* meshy_* rst_n mnt_* bist_* fault_*} -filter "direction == input"]
set data_outputs [get_ports {core0_* core1_* link_* meshx_* meshy_* mnt_* bist_* event_*} -filter "direction == output"]
set_input_delay -max 25.0 {*}$noc $data_inputs
set_input_delay -min 0.0 {*}$noc $data_inputs
set_output_delay -max 25.0 {*}$noc $data_outputs
set_output_delay -min 0.0 {*}$noc $data_outputs

# Position straps
# pos_x and pos_y are tied to constants at the top, a different pair for each
# copy, so no path from them switches in operation. They are bounded by one
# period from the pin, with no budget outside, instead of a port delay.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {pos_x pos_y}]
set_false_path -hold -from [get_ports {pos_x pos_y}]
