# noc_router timing repair on the routed database

set build $::env(BUILD)
read_db $build/$::env(ECO_IN)
source flow/common/views.tcl
source flow/common/kit.tcl
source flow/noc_router/settings.tcl
set ::clock_tree_built 1
read_sdc flow/noc_router/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $::env(ROUTE_THREADS)

# Extracted wires
# Placement and global-route estimates missed the routed loads of a few long
# nets by several times, so repair here reads the extraction itself. A net that
# repair adds has no parasitics then, and its driver is sized for no wire: a
# buf_1 that repair_design added drove 0.19 pF once routed, and the worst
# slack fell from -0.60 ns to -0.95 ns. Setup repair therefore only resizes,
# and the SRAM pins' slew and load are left to the placement's repair. The
# resizer crashed (signal 11) in its buffer removal and last gasp on this
# database, so both are skipped.
# Every net is routed again after the repair (below), and that routing moves
# the slack. In router-p9 the repair left its worst endpoint at +0.010 ns and
# the routing after it read the same endpoint at -0.113 ns; with a margin of
# 0.2 ns it reached +0.097 ns, and the routing after it still read -0.114 ns:
# the repair had sized a buf_4 up to a buf_8, whose pin and new wire took
# the nand3_1 driving it from 17 to 28 fF (0.27 to 0.38 ns). The stage
# therefore runs twice (ECO_IN and ECO_OUT, flow.mk), each round on the
# extraction of the routing that the round before left, and aims 0.2 ns
# beyond zero slack, as at global routing. Each round is a session of its
# own: a second extraction in one session read the worst slack as -0.683 ns
# with 1,719 endpoints short, where one round had left every endpoint but a
# few within 0.12 ns of its own figure.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set reports $build/reports
set block [ord::get_db_block]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/eco_fast.spef
read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 75 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.03 -max_utilization 75
detailed_placement
global_connect

# Wires
# The detailed router stops on its own earlier wires when it reads them back
# (DRT-1010, non-orthogonal segments at pins), so every signal net is routed
# again along the updated global routes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Detailed routing
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/11_eco_antennas.rpt

write_db $build/$::env(ECO_OUT)
