# noc_router clock tree and timing repair

set build $::env(BUILD)
read_db $build/8_placed.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
source flow/common/chains.tcl
read_sdc flow/noc_router/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports scan_en]

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most eight sinks. Strong buffers 200 um apart on Metal4 and Metal5 gave
# 1.94 ns of insertion at the slow corner, against 2.70 ns with the lower
# layers and buffers every 100 um. The tree builder's dummy loads stop it on
# this kit (CTS-0118), so it runs without them.
set_wire_rc -clock -layer Metal4
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets after the tree
# The SDC counts port delays from the registers' mean clock arrival once the
# tree is built.
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Test inputs
# scan_en stays free so that the shift paths get hold repair, but its own
# paths are never timed at sign-off (each mode holds it constant), so they get
# no setup repair here. test_mode is static in both modes and stays at 0.
set_false_path -setup -from [get_ports scan_en]

# Timing repair
# The flow's slew target and setup margin are those of the placement stage.
set_max_transition 1.0 [current_design]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70 -skip_buffering
repair_timing -hold -hold_margin 0.03 -max_utilization 70
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/9_clock.rpt
report_clock_latency >> $reports/9_clock.rpt
report_wns -max -digits 3 > $reports/9_summary.rpt
report_tns -max -digits 3 >> $reports/9_summary.rpt
report_wns -min -digits 3 >> $reports/9_summary.rpt
report_tns -min -digits 3 >> $reports/9_summary.rpt
report_design_area >> $reports/9_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/9_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/9_hold.rpt

write_db $build/9_cts.odb
