# noc_router repair and detailed placement

set build $::env(BUILD)
read_db $build/7_gpl.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
read_sdc flow/noc_router/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Test inputs left free
# The flow times scan_en and test_mode at both values, so that the shift paths
# get the same repair as the functional ones. Sign-off holds each mode by its
# own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Port buffers
buffer_ports -inputs -outputs

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole router, and the
# tables' bit masks alone give it hundreds of loads. Every constant pin gets
# its own tie cell beside it.
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair
detailed_placement
estimate_parasitics -placement
# Repair works on the worst endpoint only while the allocator path misses by
# several nanoseconds. That needs an RTL change, and a repair of all the
# failing endpoints runs for a long time without reaching it.
repair_timing -setup -repair_tns 0 -max_utilization 70

# Legal placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
# Setup is worst at the slow corner, so the totals are the slow corner's.
set reports $build/reports
file mkdir $reports
report_wns -max -digits 3 > $reports/8_summary.rpt
report_tns -max -digits 3 >> $reports/8_summary.rpt
report_design_area >> $reports/8_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/8_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/8_endpoints_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

write_db $build/8_placed.odb

# Picture
save_image -resolution 1.0 $build/8_placed.png
