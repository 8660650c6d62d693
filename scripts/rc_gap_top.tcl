# Worst setup paths' wire load and slack on the top: the routed extraction
# against the global-route estimate (top records). RC_DB names the database,
# RC_MODE is extracted (RC_SPEF_DIR holds sign-off's SPEF of each corner) or
# estimate (global routing is run again on the database), RC_OUT the output.
set mode $::env(RC_MODE)
set out $::env(RC_OUT)
set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/noc_top"}]
source flow/noc_top/load.tcl
source flow/noc_top/settings.tcl
read_db $::env(RC_DB)
source flow/common/kit.tcl
source flow/noc_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc flow/noc_top/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count 4
if {$mode eq "extracted"} {
  read_spef -corner slow $::env(RC_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(RC_SPEF_DIR)/fast_1p32V_m40C.spef
} elseif {$mode eq "estimate"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  error "RC_MODE must be extracted or estimate, not $mode"
}
set corner [sta::find_scene slow]
set file [open $out w]
foreach net [get_nets *] {
  set name [get_full_name $net]
  puts $file "$name [$net wire_capacitance $corner max]"
}
close $file
set file [open $out.slack w]
foreach p [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  puts $file "[get_full_name [[$p path] pin]] [$p slack]"
}
close $file
puts "written $out"
