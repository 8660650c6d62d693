# noc_top extraction of the routed database for the ECO (flow/noc_top/eco.tcl)

# The extraction runs in a session of its own, as the router's does
# (flow/noc_router/eco_extract.tcl): the repair that follows on the same
# database then runs in a session that has not extracted.
source flow/noc_top/load.tcl
read_db $build/11_route.odb
source flow/common/kit.tcl

# The kit's rules are nominal. The slow and fast views take the capacitance
# 12% up and down, as sign-off's extraction corners do.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/eco_fast.spef
