# noc_router global routing, repair and antennas

set build $::env(BUILD)
read_db $build/9_cts.odb
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Capacity
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/10_congestion.rpt

# Repair on routed parasitics
# On router-p7's 100 worst endpoints the estimate here was 0.03 ns more
# optimistic than the routed extraction on average, but up to 0.4 ns on a
# single long net that routing took round a detour. Repair therefore keeps
# the placement's slew target, aims 0.2 ns beyond zero slack, and leaves the
# rest to the ECO on the extracted database.
set_max_transition 1.0 [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_congestion_design.rpt

estimate_parasitics -global_routing
# Buffer chains are not removed here: remove_buffers on the globally routed
# database crashes OpenROAD 26Q2 (signal 11 in grt::GlobalRouter::removeNet,
# called from rsz::UnbufferMove::removeBuffer, router-p8).
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $reports/10_antennas.rpt

# Reports
estimate_parasitics -global_routing
report_wns -max -digits 3 > $reports/10_summary.rpt
report_tns -max -digits 3 >> $reports/10_summary.rpt
report_wns -min -digits 3 >> $reports/10_summary.rpt
report_tns -min -digits 3 >> $reports/10_summary.rpt
report_design_area >> $reports/10_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/10_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/10_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt

write_db $build/10_grt.odb
