# noc_router final database, netlist and parasitics

set build $::env(BUILD)
read_db $build/11_opens.odb
source flow/common/views.tcl
source flow/common/kit.tcl
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
set_propagated_clock [all_clocks]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Parasitics
# The kit's rules are nominal. The slow and fast views take the capacitance
# 12% up and down, as sign-off's extraction corners do.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/final_typ.spef
if {[catch {exec python3 scripts/spef_opens.py $build/final_typ.spef 2>@ stdout} found]} {
  error "final extraction has nets not joined: $found"
}
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/final_fast.spef

# Timing on the extracted wires
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
set reports $build/reports
report_wns -max -digits 3 > $reports/12_summary.rpt
report_tns -max -digits 3 >> $reports/12_summary.rpt
report_wns -min -digits 3 >> $reports/12_summary.rpt
report_tns -min -digits 3 >> $reports/12_summary.rpt
report_design_area >> $reports/12_summary.rpt
report_clock_skew >> $reports/12_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/12_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/12_hold.rpt
