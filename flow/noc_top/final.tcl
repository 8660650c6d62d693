# noc_top final database, netlist, constraints and parasitics

source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $build/11_eco_paths.odb
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc

# Layout and netlist
# The DEF is written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Parasitics
# The kit's rules are nominal. The slow and fast corners take the capacitance
# 12% up and down, the spread of the kit's other rule sets, as sign-off's
# extraction does.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/final_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/final_fast.spef

# Timing on the extracted wires, both modes' paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/12_wns.rpt
report_tns -max -digits 3 >> $reports/12_wns.rpt
report_worst_slack -min -digits 3 >> $reports/12_wns.rpt
report_tns -min -digits 3 >> $reports/12_wns.rpt
report_design_area >> $reports/12_wns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/12_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/12_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.rpt
exec cat $reports/12_wns.rpt >@ stdout
